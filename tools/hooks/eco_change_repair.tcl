# Sizing of the functional ECO's cells

# Repair slew and capacitance first; with the start cells held by
# dont_touch this buffers only nets that the change list made long
repair_design

# Repair setup by sizing, threshold swaps and pin swaps alone, so that the
# repair adds no further cell and the start cells stay as they are
repair_timing -setup -setup_margin $::eco_setup_margin -sequence {size vt_swap swap}
