# Bad input for the scan shift check: the recorded parity of one chain inverted
$1 == "chain" && $2 == chain { $(NF - 2) = 1 - $(NF - 2) }
{ print }
