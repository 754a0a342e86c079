# ---------------------------------------------------------------------------
# clock_report_bad.awk : tile SPEF with one clock leaf net detoured
# ---------------------------------------------------------------------------

# Every resistance of the first leaf clock net in the name map grows 120
# times, as a long detour of that net would, so its sinks fall behind the
# rest of the tree.
BEGIN {
    factor = 120
}

/^\*NAME_MAP/ {
    names = 1
}

names && target == "" && $2 ~ /^clknet_leaf_/ {
    target = $1
}

/^\*D_NET/ {
    names = 0
    inside = ($2 == target)
}

/^\*END/ {
    inside = 0
    resistors = 0
}

inside && /^\*RES/ {
    resistors = 1
    print
    next
}

resistors && NF == 4 {
    $4 = $4 * factor
}

{
    print
}
