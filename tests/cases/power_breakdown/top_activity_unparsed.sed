# level: shg_top
# input: activity
# expect: activity.tcl line 3: unparsed
3s/ {\([^ ]*\) [^ ]*}$/ {\1}/
