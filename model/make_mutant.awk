# =============================================================================
# make_mutant.awk : copy a model with text replaced
# =============================================================================
# usage: awk -v spec="name | model | expected | text | replacement ..." -f make_mutant.awk MODEL.m

function trim(text) {
    gsub(/^[ \t]+|[ \t]+$/, "", text)
    return text
}

BEGIN {
    count = split(spec, field, "|")
    pairs = 0
    for (i = 4; i + 1 <= count; i += 2) {
        pairs++
        from[pairs] = trim(field[i])
        to[pairs] = trim(field[i + 1])
        found[pairs] = 0
    }
    if (pairs == 0 || count % 2 == 0) {
        print "make_mutant.awk: bad line: " spec > "/dev/stderr"
        exit 2
    }
}

{
    for (p = 1; p <= pairs; p++) {
        position = index($0, from[p])
        if (position) {
            $0 = substr($0, 1, position - 1) to[p] substr($0, position + length(from[p]))
            found[p]++
        }
    }
    print
}

END {
    for (p = 1; p <= pairs; p++) {
        if (found[p] != 1) {
            print "make_mutant.awk: \"" from[p] "\" found " found[p] " times" > "/dev/stderr"
            exit 1
        }
    }
}
