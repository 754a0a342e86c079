# ---------------------------------------------------------------------------
# flat_timing_bad.awk : tile view with act_out[0] 30 ps late
# ---------------------------------------------------------------------------

# Every delay of the clock-to-act_out[0] arc grows by 30 ps, slews stay.
# The flat check must then fail on act_out[0] of each tile instance.
BEGIN {
    shift = 30
}

function shifted(line,    result, value) {
    result = ""
    while (match(line, /-?[0-9]+\.[0-9]+/)) {
        value = substr(line, RSTART, RLENGTH) + shift
        result = result substr(line, 1, RSTART - 1) sprintf("%.5f", value)
        line = substr(line, RSTART + RLENGTH)
    }
    return result line
}

/^ *(pin|bus)\(/ {
    target = ($0 ~ /pin\("act_out\[0\]"\)/)
}

target && /cell_(rise|fall)\(/ {
    table = 1
}

table && /values\(/ {
    $0 = shifted($0)
    table = 0
}

{
    print
}
