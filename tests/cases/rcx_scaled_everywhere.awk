# A wrongly scaled kit update: the second and third column of every
# four-number row times 1.08, on all ten metals and in the resistance tables
NF == 4 && $0 ~ /^[-+0-9.eE ]+$/ {
  printf "%s %.6g %.6g %s\n", $1, $2 * 1.08, $3 * 1.08, $4
  next
}
{ print }
