# Bael-NPU flow settings, release 1.3 with spare cells
# Release 1.3's settings, with groups of spare cells laid on a grid for
# metal-only changes. The mix, the grid and its reach are derived in the
# specification's section on spare cells.

source [file join [file dirname [info script]] settings_low_power.tcl]

# Routed repair
# Sign-off read a scan link 3.7 ps clear at ff where the routed repair aimed
# at 5 ps, under the 6 ps that internal hold classes keep, so the repair aims
# at 10 ps.
set repair_hold_margin 10

# Spare-cell grid
# Groups stand in columns across the channel and in rows of equal pitch
# over the core height.
set spare_columns 4
set spare_row_pitch 16.2

# Spare-cell mix
# Every group holds the base cells and a scan flop. Groups on alternate
# grid points hold a clock gate. Groups whose tile is mostly requantizer or
# scheduler logic take the datapath cells too, and all their logic in LVT.
set spare_base_cells {
  INVx1 2 NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1 AOI21x1 1 OAI21x1 1 AO21x1 1
  AOI22x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1 BUFx2 2
}
set spare_flop SDFHx1
set spare_clock_gate ICGx1
set spare_ties {TIEHIx1 TIELOx1}
set spare_datapath_cells {AO21x1 2 OR3x1 2 AND2x2 1 OR2x2 1 AND3x1 1}
set spare_datapath_units {u_requant u_sched}
set spare_datapath_share 0.25
set spare_vt R
set spare_datapath_vt L

# Group shape
# A group fills the sites between two pairs of M5 straps, keeping clear of
# the straps' via stacks to the M2 rails, over as many rows as it needs.
set spare_strap_keepout 0.108

# Reach
# The largest distance from any placed cell to the nearest group holding
# each function, and from any cell of a datapath tile to the nearest
# datapath group.
set spare_reach 20.0
set spare_clock_gate_reach 25.0
