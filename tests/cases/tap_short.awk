# A router report with the first tap shorted to a net of its own, inside its window
NR == 1 {
  printf "violation type: Short\n\tsrcs: net:%s net:_bad_neighbour_\n", $1
  printf "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s\n", $4, $5, $6, $7, $3
}
