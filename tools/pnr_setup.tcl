# laypnr options for the flow's stages

# Hold repair keeps the flow's margin in hand and no more. By default laypnr
# also pads ends that already meet the margin, which took 638 cells in one
# step of the access partition's timing ECO.
set hold_repair_options {-hold_missed_only}

# laypnr buffers nets into and over hardened blocks for sharper edges, as a
# cure for crosstalk that no limit of this project asks for and that
# sign-off does not judge. At the top that took 14,900 buffers in 12,087
# nets (1,027 um2) at the global route; the Liberty slew and load limits
# still hold every net. The partitions' layouts do not change with it.
set linked_design_setup {set_signoff_parts -noise_cures 0}
