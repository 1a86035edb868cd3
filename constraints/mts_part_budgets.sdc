# mts_part port budgets in the sign-off modes, in ps, sourced by mts_part.sdc
#
# Where the routed tops present less than half the period (150 ps on seq_clk_en, 0 for
# hold), each line gives what they present: the worse of both revisions at the worst pin of
# the port group, for each corner role. It is the budget in force when the tops were read,
# moved by the flat slack less the partition's own slack at that pin (run record "Release
# 1.4: flat timing against the sign-off, views and port budgets", section Port budgets).
# The lines are release 1.6's tops', written by scripts/flat_tables.py measured. A min on
# an output is the hold that the top asks beyond the partition's clock. In scan shift the
# typical role takes the slow role's setup lines, which cover it.
#
# mode role port-group side delay
set measured {
    func slow cfg_wdata max 488
    func typical res_chan min -5
    func fast res_chan min -10
    func slow res_data min -37
    func typical res_data min -30
    func fast res_data min -26
    func typical res_range min -4
    func fast res_range min -10
    func slow res_valid min -9
    func typical res_valid min -8
    func fast res_valid min -6
    func slow seq_clk_en max 366
    func typical seq_clk_en max 240
    func fast seq_clk_en max 169
    func slow seq_done min -24
    func typical seq_done min -22
    func fast seq_done min -25
    func slow smp_chan max 509
    func typical smp_chan max 468
    func slow smp_data max 540
    func typical smp_data max 478
    func fast smp_data max 450
    func slow smp_data min -2
    func typical smp_data min -2
    func fast smp_data min -2
    func slow smp_ready max 509
    func typical smp_ready max 462
    func slow smp_valid max 458
    func fast smp_valid min -1
    func slow stat_order_err min -27
    func typical stat_order_err min -20
    func fast stat_order_err min -21
    shift typical res_chan min -5
    shift fast res_chan min -10
    shift slow res_data min -37
    shift typical res_data min -30
    shift fast res_data min -26
    shift typical res_range min -4
    shift fast res_range min -10
    shift slow res_valid min -9
    shift typical res_valid min -8
    shift fast res_valid min -6
    shift slow scan_in max 6039
    shift typical scan_in max 6039
    shift fast scan_in max 5532
    shift slow scan_out max 5774
    shift typical scan_out max 5774
    shift fast scan_out max 5415
    shift slow seq_clk_en max 366
    shift typical seq_clk_en max 366
    shift fast seq_clk_en max 169
    shift slow seq_done min -24
    shift typical seq_done min -22
    shift fast seq_done min -25
    shift slow smp_chan max 5154
    shift typical smp_chan max 5154
    shift fast smp_chan max 5088
    shift slow smp_data max 5185
    shift typical smp_data max 5185
    shift fast smp_data max 5095
    shift slow smp_data min -2
    shift typical smp_data min -2
    shift fast smp_data min -2
    shift slow smp_ready max 5154
    shift typical smp_ready max 5154
    shift fast smp_ready max 5087
    shift slow smp_valid max 5103
    shift typical smp_valid max 5103
    shift fast smp_valid max 5076
    shift fast smp_valid min -1
    shift slow stat_order_err min -27
    shift typical stat_order_err min -20
    shift fast stat_order_err min -21
}
