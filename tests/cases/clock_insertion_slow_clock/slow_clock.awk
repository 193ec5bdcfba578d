# Gives every clock net three times its resistance and capacitance, as a tree routed on
# the thinnest layers with long detours would have.
BEGIN { factor = 3 }
$1 == "*NAME_MAP" { mapping = 1 }
mapping && /^\*[0-9]+ / { name[$1] = $2 }
$1 == "*D_NET" {
    mapping = 0
    clock = name[$2] ~ /^(clk|clknet_)/
    if (clock) {
        $3 = $3 * factor
    }
}
clock && section ~ /^\*(CAP|RES)$/ && $1 ~ /^[0-9]+$/ { $NF = $NF * factor }
/^\*(CONN|CAP|RES|END)$/ { section = $1 }
{ print }
