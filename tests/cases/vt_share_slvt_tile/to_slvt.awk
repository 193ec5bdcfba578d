# Moves every other cell of the tile to its SLVT twin.
/^ [A-Za-z0-9]+_ASAP7_75t_L / && !/^ (TAPCELL|FILLER|DECAP)/ {
    if (count++ % 2 == 0) {
        sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")
    }
}
{ print }
