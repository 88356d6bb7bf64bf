# the sign-off record's fast hold slack of the functional mode renamed
# level: shg_top
# file: report.json
# expect: 2 no sign-off figure
s/"hold_slack_func_fast_1p32V_m40C_ns"/"hold_slack_func_fast_ns"/
