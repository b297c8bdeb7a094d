# Bael-NPU flow settings, 1.25 GHz grade

# Floorplan outline
# The grade keeps release 1.0's core, 95.472 x 345.060 um inside the same
# 2.16 um margin (die 99.792 x 349.380 um), and its pins.
set core_outline {95.472 345.060}

# Setup repair
# Every setup repair aims 15 ps beyond zero slack, so that the paths that
# sign-off times a little longer than the flow still meet. SLVT is allowed
# in repair as in the release, within the share that the clock tree stage
# checks.
set repair_setup_options {-setup_margin 15}

# Scan links
# No flop that drives a direct scan link stays SLVT, because the scan shift
# paths have the thinnest hold at FF.
set scan_link_flavour L
