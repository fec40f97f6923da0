set utilization 0.46
set aspect_ratio 1.5
set signal_layers M2-M9
set clock_layers M4-M7
set scan_chains 16
