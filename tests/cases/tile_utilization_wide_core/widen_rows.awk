# Lengthens every row by half, as an outline drawn too wide would.
$1 == "ROW" {
    for (field = 1; field < NF; field++) {
        if ($field == "DO") {
            $(field + 1) = int($(field + 1) * 1.5)
        }
    }
}
{ print }
