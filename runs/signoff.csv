name,figure,value
greip_slice,bench_dropped_lines,0
greip_slice,bench_row_cycles,3178
greip_slice,cell_area_um2,3547.3
greip_slice,core_area_um2,17778.3
greip_slice,die_area_um2,18362.7
greip_slice,excepted_endpoints,10
greip_slice,exceptions,6
greip_slice,hold_slack_ns,0.003221
greip_slice,period_ns,1
greip_slice,power_mw,67.3891
greip_slice,setup_slack_ns,0.012124
greip_slice,synth_cells,16851
greip_slice,timed_endpoints,20048
greip_slice,wire_length_um,215364
greip_strip_slice,bench_dropped_lines,0
greip_strip_slice,bench_row_cycles,3178
greip_strip_slice,cell_area_um2,3640.1
greip_strip_slice,core_area_um2,18152.2
greip_strip_slice,die_area_um2,18900
greip_strip_slice,excepted_endpoints,10
greip_strip_slice,exceptions,6
greip_strip_slice,hold_slack_ns,0.002164
greip_strip_slice,period_ns,1
greip_strip_slice,setup_slack_ns,0.006285
greip_strip_slice,synth_cells,17291
greip_strip_slice,timed_endpoints,21258
greip_strip_slice,wire_length_um,262881
greip_strip_top,bench_dropped_lines,0
greip_strip_top,bench_row_cycles,3178
greip_strip_top,cell_area_um2,3857.31
greip_strip_top,core_area_um2,90459.9
greip_strip_top,die_area_um2,91987.9
greip_strip_top,excepted_endpoints,64
greip_strip_top,exceptions,8
greip_strip_top,hold_slack_ns,0.005393
greip_strip_top,max_delays_ns,1
greip_strip_top,period_ns,1
greip_strip_top,setup_slack_ns,0.025608
greip_strip_top,synth_cells,11398
greip_strip_top,timed_endpoints,21879
greip_strip_top,wire_length_um,828907
greip_top,bench_dropped_lines,0
greip_top,bench_row_cycles,3178
greip_top,cell_area_um2,3179.52
greip_top,core_area_um2,90355.1
greip_top,die_area_um2,91366.1
greip_top,excepted_endpoints,64
greip_top,exceptions,8
greip_top,hold_slack_ns,0.001573
greip_top,max_delays_ns,1
greip_top,period_ns,1
greip_top,power_mw,316.751
greip_top,setup_slack_ns,0.091808
greip_top,synth_cells,11234
greip_top,timed_endpoints,21587
greip_top,wire_length_um,558221
