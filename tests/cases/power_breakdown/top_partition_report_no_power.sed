# level: shg_top
# input: block
# expect: shg_partition report.json: .* has no figures.power_mw
/^  "power_mw": /d
