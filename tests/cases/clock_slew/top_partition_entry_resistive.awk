# file: shg_top.spef
# expect: over slow partition
# the top's wire into the clock port of u_partition0 with ten thousand times its resistance
$1 ~ /^\*[0-9]+$/ && $2 == "u_partition0" { copy = $1 }
$1 == "*D_NET" { inside = 0; resistance = 0 }
$1 == "*I" && $2 == copy ":clk_core" { inside = 1 }
inside && $1 == "*RES" { resistance = 1 }
resistance && NF == 4 && $1 ~ /^[0-9]+$/ { $4 = $4 * 10000 }
{ print }
