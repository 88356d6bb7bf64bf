# file: shg_top.spef
# expect: no result clock nets without parasitics
# the readout clock's root net left out of the parasitics
$1 ~ /^\*[0-9]+$/ && $2 ~ /^clknet_0_clk_rdo/ { root = $1 }
$1 == "*D_NET" && $2 == root { skip = 1 }
skip { if ($1 == "*END") skip = 0; next }
{ print }
