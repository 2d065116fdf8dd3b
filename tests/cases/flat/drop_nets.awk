# Leave out every second net of a SPEF

/^\*D_NET / {
    nets++
}

nets == 0 || nets % 2 == 1 {
    print
}
