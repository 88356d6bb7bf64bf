# the top's LEF cut off after its outline, so that the macro has no end
# level: shg_top
# file: shg_top.lef
# expect: 2 the layout tool cannot read
/^  SIZE /q
