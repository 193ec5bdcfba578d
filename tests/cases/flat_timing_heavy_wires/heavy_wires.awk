# Gives every signal net four times its resistance and capacitance, as parasitics
# extracted with the wrong rules would have.
BEGIN { factor = 4 }
$1 == "*NAME_MAP" { mapping = 1 }
mapping && /^\*[0-9]+ / { name[$1] = $2 }
$1 == "*D_NET" {
    mapping = 0
    signal = name[$2] !~ /^(clk|clknet_)/
    if (signal) {
        $3 = $3 * factor
    }
}
signal && section ~ /^\*(CAP|RES)$/ && $1 ~ /^[0-9]+$/ { $NF = $NF * factor }
/^\*(CONN|CAP|RES|END)$/ { section = $1 }
{ print }
