# the fast corner's parasitics of the top left out of the hand-off
# level: shg_top
# file: shg_top_fast.spef
# remove: yes
# expect: 2 missing
