# Moves scan_out[3] four tracks east, off the x of its partner scan_in[3].
/^ *- scan_out\[3\] / { moving = 1 }
moving && /(FIXED|PLACED) \(/ {
    for (i = 1; i <= NF; i++) {
        if ($i == "(") {
            $(i + 1) = $(i + 1) + 192
            break
        }
    }
    $0 = "        " $0
    moving = 0
}
{ print }
