# Bank settings with signal routing up to M7
set macro_halo {2.16 1.08}
set signal_layers M2-M7
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
