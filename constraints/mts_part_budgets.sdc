# mts_part port budgets in the sign-off modes, in ps, sourced by mts_part.sdc
#
# Where the routed tops present less than half the period (150 ps on seq_clk_en, 0 for
# hold), each line gives what they present: the worse of both revisions at the worst pin of
# the port group, measured as flat slack less the partition's own slack at that pin, for
# each corner role (run record "Release 1.4: flat timing against the sign-off, views and port
# budgets", section Port budgets). A min on an output is the hold that the top asks beyond
# the partition's clock. In scan shift the typical role takes the slow role's setup lines,
# which cover it, and the typical hold lines of the functional mode; hold does not depend on
# the period.
#
# mode role port-group side delay
set measured {
    func slow cfg_wdata max 492
    func slow res_chan min -39
    func typical res_chan min -31
    func fast res_chan min -25
    func slow res_data min -49
    func typical res_data min -35
    func fast res_data min -29
    func slow res_range min -60
    func typical res_range min -41
    func fast res_range min -31
    func slow res_valid min -19
    func typical res_valid min -17
    func fast res_valid min -17
    func typical scan_in min -3
    func fast scan_in min -7
    func slow seq_clk_en max 344
    func typical seq_clk_en max 240
    func fast seq_clk_en max 181
    func slow seq_done max 471
    func slow seq_done min -42
    func typical seq_done min -39
    func fast seq_done min -36
    func slow smp_chan max 525
    func typical smp_chan max 470
    func slow smp_chan min -2
    func slow smp_data max 539
    func typical smp_data max 483
    func fast smp_data max 451
    func slow smp_data min -4
    func slow smp_ready max 503
    func typical smp_ready max 470
    func fast smp_ready max 449
    func slow smp_valid max 477
    func slow stat_order_err max 541
    func slow stat_order_err min -45
    func typical stat_order_err min -38
    func fast stat_order_err min -33
    shift slow res_chan min -39
    shift typical res_chan min -31
    shift fast res_chan min -25
    shift slow res_data min -49
    shift typical res_data min -35
    shift fast res_data min -29
    shift slow res_range min -60
    shift typical res_range min -41
    shift fast res_range min -31
    shift slow res_valid min -19
    shift typical res_valid min -17
    shift fast res_valid min -17
    shift slow scan_in max 6079
    shift typical scan_in max 6079
    shift fast scan_in max 5559
    shift typical scan_in min -3
    shift fast scan_in min -7
    shift slow scan_out max 5794
    shift typical scan_out max 5794
    shift fast scan_out max 5497
    shift slow seq_clk_en max 344
    shift typical seq_clk_en max 344
    shift fast seq_clk_en max 181
    shift slow seq_done min -42
    shift typical seq_done min -39
    shift fast seq_done min -36
    shift slow smp_chan max 5170
    shift typical smp_chan max 5170
    shift fast smp_chan max 5085
    shift slow smp_chan min -2
    shift slow smp_data max 5184
    shift typical smp_data max 5184
    shift fast smp_data max 5096
    shift slow smp_data min -4
    shift slow smp_ready max 5148
    shift typical smp_ready max 5148
    shift fast smp_ready max 5094
    shift slow smp_valid max 5122
    shift typical smp_valid max 5122
    shift fast smp_valid max 5071
    shift slow stat_order_err min -45
    shift typical stat_order_err min -38
    shift fast stat_order_err min -33
}
