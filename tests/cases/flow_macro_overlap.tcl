# Bank floorplan with the two tag columns pushed into each other
set tag_column_gap -4.0
