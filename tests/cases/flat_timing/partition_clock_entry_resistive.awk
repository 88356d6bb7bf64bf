# file: shg_partition/parasitics/*.spef
# expect: slack
# the partition's clock entry wire with a thousand times its resistance, so every
# register of each copy is clocked late against the top's registers
$1 ~ /^\*[0-9]+$/ && $2 == "clk_core" { entry = $1 }
$1 == "*D_NET" { inside = ($2 == entry || $2 == "clk_core") }
inside && $1 == "*RES" { resistance = 1 }
resistance && $1 ~ /^[0-9]+$/ && NF == 4 { $4 = $4 * 1000 }
$1 == "*END" { inside = 0; resistance = 0 }
{ print }
