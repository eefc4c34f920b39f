name,figure,value
greip_slice,bench_dropped_lines,0
greip_slice,bench_row_cycles,3178
greip_slice,cell_area_um2,3477.34
greip_slice,core_area_um2,17754.9
greip_slice,die_area_um2,18491.4
greip_slice,excepted_endpoints,10
greip_slice,exceptions,6
greip_slice,hold_slack_ns,0.002216
greip_slice,period_ns,1
greip_slice,power_mw,67.1927
greip_slice,setup_slack_ns,0.007285
greip_slice,synth_cells,16679
greip_slice,timed_endpoints,20048
greip_slice,wire_length_um,193182
