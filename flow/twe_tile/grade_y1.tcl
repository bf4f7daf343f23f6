set block(clock_spacing_layers) M4-M6
set block(density) 0.62
