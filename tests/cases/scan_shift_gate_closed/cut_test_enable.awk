# Ties the test enable of every clock gate low, so that the gated flops stop in shift mode.
/^ ICGx[0-9]+_ASAP7_75t_[A-Z]+ / { gate = 1 }
gate && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'b0)") }
/;$/ { gate = 0 }
{ print }
