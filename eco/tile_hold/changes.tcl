# Tile hold change list on release 1.4
# Every cell is a spare of release 1.4, used in place. Pins that the list
# names leave their old net, which is mostly a spare group's tie net.

# Decode 0x018
eco_net hold_select_upper_n
eco_connect spare_r16_c2_nand3_0 A {u_regs._1317_}
eco_connect spare_r16_c2_nand3_0 B {u_regs._0885_}
eco_connect spare_r16_c2_nand3_0 C {u_regs._0887_}
eco_connect spare_r16_c2_nand3_0 Y hold_select_upper_n
eco_net hold_select
eco_connect spare_r17_c2_nor3_0 A hold_select_upper_n
eco_connect spare_r17_c2_nor3_0 B {u_regs._1529_}
eco_connect spare_r17_c2_nor3_0 C {u_regs._1527_}
eco_connect spare_r17_c2_nor3_0 Y hold_select
eco_net hold_select_n
eco_connect spare_r16_c2_or3_0 A hold_select_upper_n
eco_connect spare_r16_c2_or3_0 B {u_regs._1529_}
eco_connect spare_r16_c2_or3_0 C {u_regs._1527_}
eco_connect spare_r16_c2_or3_0 Y hold_select_n

# Store strobe, outside the BUSY lock
# The strobes take pending and write_q from the flops' own outputs, whose
# nets are short, so that the wide nets of the register block keep their
# wiring.
eco_net hold_write
eco_connect spare_r15_c2_nor3_0 A {u_regs._0871_}
eco_connect spare_r15_c2_nor3_0 B {u_regs._0870_}
eco_connect spare_r15_c2_nor3_0 C hold_select_n
eco_connect spare_r15_c2_nor3_0 Y hold_write
eco_net hold_write_n
eco_connect spare_r16_c2_or3_1 A {u_regs._0871_}
eco_connect spare_r16_c2_or3_1 B {u_regs._0870_}
eco_connect spare_r16_c2_or3_1 C hold_select_n
eco_connect spare_r16_c2_or3_1 Y hold_write_n

# HOLD flop by the scheduler, left in its scan chain
# The tile start has no room for a wire from the registers, so the flop
# sits at the start gate and its next value comes down the channel.
eco_net hold_d_3
eco_connect spare_r06_c2_sdfh_0 D hold_d_3

# Carry HOLD north along the channel
eco_net hold_n_1
eco_connect spare_r06_c2_buf_0 A spare_r06_c2_sdfh_0_scan
eco_connect spare_r06_c2_buf_0 Y hold_n_1
eco_net hold_n_2
eco_connect spare_r09_c2_buf_0 A hold_n_1
eco_connect spare_r09_c2_buf_0 Y hold_n_2
eco_net hold_n_north
eco_connect spare_r12_c2_buf_0 A hold_n_2
eco_connect spare_r12_c2_buf_0 Y hold_n_north

# Load data_q[0] or keep, then the core reset
eco_net hold_next
eco_connect spare_r16_c2_aoi22_0 A1 hold_write
eco_connect spare_r16_c2_aoi22_0 A2 {u_regs._0033_}
eco_connect spare_r16_c2_aoi22_0 B1 hold_write_n
eco_connect spare_r16_c2_aoi22_0 B2 hold_n_north
eco_connect spare_r16_c2_aoi22_0 Y hold_next
eco_net hold_d
eco_connect spare_r16_c2_and2_0 A {u_axis_in._0280_}
eco_connect spare_r16_c2_and2_0 B hold_next
eco_connect spare_r16_c2_and2_0 Y hold_d

# Carry the next value south
eco_net hold_d_1
eco_connect spare_r14_c2_buf_0 A hold_d
eco_connect spare_r14_c2_buf_0 Y hold_d_1
eco_net hold_d_2
eco_connect spare_r11_c2_buf_0 A hold_d_1
eco_connect spare_r11_c2_buf_0 Y hold_d_2
eco_connect spare_r08_c2_buf_0 A hold_d_2
eco_connect spare_r08_c2_buf_0 Y hold_d_3

# Mapped address, and no error for 0x018
eco_net hold_not_refused
eco_connect spare_r16_c2_or2_0 A {u_regs._1716_}
eco_connect spare_r16_c2_or2_0 B hold_select
eco_connect spare_r16_c2_or2_0 Y hold_not_refused
eco_connect {u_regs._4756_} A hold_not_refused

# Read back HOLD on bit 0
# In a read the store strobe is low, so hold_next carries HOLD.
eco_net hold_read_n
eco_connect spare_r17_c3_nand2_0 A {u_regs._0870_}
eco_connect spare_r17_c3_nand2_0 B hold_select
eco_connect spare_r17_c3_nand2_0 Y hold_read_n
eco_net hold_read
eco_connect spare_r17_c3_nor2_0 A {u_regs._0871_}
eco_connect spare_r17_c3_nor2_0 B hold_read_n
eco_connect spare_r17_c3_nor2_0 Y hold_read
eco_net hold_read_data_0
eco_connect spare_r17_c2_ao21_0 A1 hold_read
eco_connect spare_r17_c2_ao21_0 A2 hold_next
eco_connect spare_r17_c2_ao21_0 B {u_regs._1720_}
eco_connect spare_r17_c2_ao21_0 Y hold_read_data_0
eco_connect {u_regs.read_data_q[0]$_DFFE_PP_} D hold_read_data_0

# Cut the run term of the tile start
eco_net run_start
eco_connect spare_r06_c2_and2_0 A net1896
eco_connect spare_r06_c2_and2_0 B spare_r06_c2_sdfh_0_scan
eco_connect spare_r06_c2_and2_0 Y run_start
eco_connect {u_sched._417_} A run_start

# HELD, with no tile in progress and no write-back pending
eco_net held
eco_connect spare_r06_c2_nor3_0 A spare_r06_c2_sdfh_0_scan
eco_connect spare_r06_c2_nor3_0 B {u_sched._108_}
eco_connect spare_r06_c2_nor3_0 C {u_sched._107_}
eco_connect spare_r06_c2_nor3_0 Y held

# Carry HELD north
eco_net held_1
eco_connect spare_r08_c2_buf_1 A held
eco_connect spare_r08_c2_buf_1 Y held_1
eco_net held_2
eco_connect spare_r11_c2_buf_1 A held_1
eco_connect spare_r11_c2_buf_1 Y held_2
eco_net held_north
eco_connect spare_r14_c2_buf_1 A held_2
eco_connect spare_r14_c2_buf_1 Y held_north

# Read back HELD on STATUS bit 2
eco_net status_read_n
eco_connect spare_r17_c3_nand2_1 A {u_regs._0870_}
eco_connect spare_r17_c3_nand2_1 B {u_regs._0894_}
eco_connect spare_r17_c3_nand2_1 Y status_read_n
eco_net status_read
eco_connect spare_r17_c3_nor2_1 A {u_regs._0871_}
eco_connect spare_r17_c3_nor2_1 B status_read_n
eco_connect spare_r17_c3_nor2_1 Y status_read
eco_net held_read_data_2
eco_connect spare_r17_c3_ao21_0 A1 status_read
eco_connect spare_r17_c3_ao21_0 A2 held_north
eco_connect spare_r17_c3_ao21_0 B {u_regs._1756_}
eco_connect spare_r17_c3_ao21_0 Y held_read_data_2
eco_connect {u_regs.read_data_q[2]$_DFFE_PP_} D held_read_data_2
