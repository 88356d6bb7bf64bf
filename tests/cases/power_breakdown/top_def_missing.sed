# level: shg_top
# input: def
# remove: yes
# expect: DEF: cannot read
