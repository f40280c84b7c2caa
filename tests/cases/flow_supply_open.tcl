# Bank grid that leaves the tag macros without their M5 straps
set sram_masters {fakeram_256x128}
