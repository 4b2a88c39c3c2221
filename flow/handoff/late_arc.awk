# Liberty copy with one pin's arcs of one timing type later by shift (ns)
/^ *pin\(/ {
    inside = index($0, "pin(\"" pin "\")") > 0
    chosen = 0
}

inside && /^ *timing\(\)/ {
    chosen = 0
}

inside && /timing_type/ {
    chosen = ($3 == kind ";")
}

chosen && /^ *(values\()?"/ {
    rest = $0
    line = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + shift)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
}

{
    print
}
