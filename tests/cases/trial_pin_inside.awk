# sfc_ready moved from the south edge to the middle of the die, under the
# obstructions, on an M5 track of the block
$1 == "SIZE" { x = int($2 / 2 / 0.048) * 0.048 + 0.012; y = int($4 / 2 / 0.048) * 0.048 }
$0 == "  PIN sfc_ready" { pin = 1 }
pin && $1 == "RECT" { printf "        RECT  %.3f %.3f %.3f %.3f ;\n", x - 0.012, y, x + 0.012, y + 0.084; next }
$0 == "  END sfc_ready" { pin = 0 }
{ print }
