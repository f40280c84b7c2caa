# Bank settings for the check cases
set macro_halo {2.16 1.08}
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
