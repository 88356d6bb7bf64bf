# level: shg_partition
# input: report
# expect: has no figures section
s/^ "figures": {/ "figure_list": {/
