# Stage setup margins

set place_setup_margin 0.75
set scan_setup_margin 0.70
set cts_setup_margin 0.65
set groute_setup_margin 0.30
