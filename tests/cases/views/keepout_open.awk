# Bad case for the top's LEF view: the keep-out open on M3

# Run with -v box="x0 y0 x1 y1" in um. On M3 the keep-out's own rectangle is
# dropped and every other obstruction is cut into four around the square, so
# that M3 stays obstructed everywhere but over the keep-out.
BEGIN { split(box, k, " ") }
/^  OBS/ { obstructions = 1 }
obstructions && $1 == "LAYER" { layer = $2 }
obstructions && layer == "M3" && $1 == "RECT" {
    cut++
    if ($2 == k[1] && $3 == k[2] && $4 == k[3] && $5 == k[4]) { next }
    print "     RECT  " $2 " " $3 " " $4 " " k[2] " ;"
    print "     RECT  " $2 " " k[4] " " $4 " " $5 " ;"
    print "     RECT  " $2 " " k[2] " " k[1] " " k[4] " ;"
    print "     RECT  " k[3] " " k[2] " " $4 " " k[4] " ;"
    next
}
{ print }
END { if (!cut) { print "keepout_open: no M3 obstruction found" > "/dev/stderr"; exit 1 } }
