# the sign-off record made on another layout of the top, so its GDS checksum differs
# level: shg_top
# file: report.json
# expect: 1 not the layout that sign-off judged
s/\("[^"]*\/final\/shg_top\.gds": "\)[0-9a-f]*"/\10000000000000000000000000000000000000000000000000000000000000000"/
