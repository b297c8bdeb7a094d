# Sizing of the functional ECO's cells

# Repair setup by sizing, threshold swaps and pin swaps alone, so that the
# repair adds no cell and the start cells, held by dont_touch, stay as they are
repair_timing -setup -setup_margin $::eco_setup_margin -sequence {size vt_swap swap}
