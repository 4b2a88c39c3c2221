# Keeps only the module headers and port declarations of the kit's models,
# since lint reads the cells that the RTL instantiates as black boxes
/^[ \t]*module / {
    inside = 1
    header = 1
}
inside && header {
    print
    if ($0 ~ /\);/) {
        header = 0
    }
    next
}
inside && /^[ \t]*(input|output|inout)[ \t]/ {
    print
}
inside && /^[ \t]*endmodule/ {
    print
    inside = 0
}
