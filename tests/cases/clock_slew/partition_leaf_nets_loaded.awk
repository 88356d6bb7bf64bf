# file: shg_partition.spef
# expect: over typ register
# every leaf clock net with twenty times its ground capacitance
$1 ~ /^\*[0-9]+$/ && $2 ~ /^clknet_leaf_/ { leaf[$1] = 1 }
$1 == "*D_NET" { inside = ($2 in leaf); capacitance = 0 }
inside && $1 == "*CAP" { capacitance = 1 }
inside && $1 == "*RES" { capacitance = 0 }
capacitance && NF == 3 && $1 ~ /^[0-9]+$/ { $3 = $3 * 20 }
{ print }
