# Flow settings by stage

# floorplan
set utilization      0.54
set aspect_ratio     1.5
# outline at RTL freeze: core 203.850 x 136.080 um, die 208.170 x 140.400 um
set frozen_rows      504
set frozen_sites     3775
set core_space       2.16
set macro_halo       1.08
set pair_channel     10.8
set north_channel    10.8
set west_setback     10.8
set group_gap        2.16
set table_master     fakeram7_256x32
set bloom_master     fakeram_256x64
set reorder_master   fakeregfile_128x64
set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25
set pin_layer_hor    M4
set pin_layer_ver    M5

# power grid
set rail_width       0.018
set m5_width         0.12
set m5_pitch         5.4
set macro_m5_pitch   2.16
set m6_width         0.288
set m6_pitch         5.4
set m7_width         0.544
set m7_pitch         10.8
set mesh_pitch       8.0
set m8_width         1.6
set m9_width         1.6
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

# scan
set scan_chains      16
set scan_enable_port scan_en
set lockup_master    DLLx1_ASAP7_75t_R

# placement
set place_density    0.62
set max_fanout       24
set setup_margin     0
