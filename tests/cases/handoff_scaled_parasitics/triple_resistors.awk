# deliberate bad input: every resistor of the parasitics three times its value
/^\*RES/ { res = 1; print; next }
/^\*(END|CAP|CONN|D_NET)/ { res = 0 }
res && NF == 4 { $4 = $4 * 3; print; next }
{ print }
