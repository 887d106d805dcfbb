# ============================================================================
# cell_models.awk : hides cell internals from the activity trace
# ============================================================================

# Power reads activity from cell pins alone, and tracing the internal nets of
# every cell model doubles the simulation build time.

/^module / {
    delete port
    header = $0
    sub(/^module [^(]*\(/, "", header)
    sub(/\);.*$/, "", header)
    count = split(header, names, /, */)
    for (i = 1; i <= count; i++) {
        port[names[i]] = 1
    }
    hidden = 0
}

/^  (wire|reg) / && !hidden {
    name = $NF
    sub(/;$/, "", name)
    if (!(name in port)) {
        print "  /*verilator tracing_off*/"
        hidden = 1
    }
}

/^endmodule/ && hidden {
    print "  /*verilator tracing_on*/"
}

{
    print
}
