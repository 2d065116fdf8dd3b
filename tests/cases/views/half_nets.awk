# Bad case for the SPEF views: every second net left out

# A net runs from its *D_NET line to its *END line. Drivers of the dropped
# nets keep their loads but lose their parasitics.
/^\*D_NET / { net++; skip = net % 2 == 0 }
!skip { print }
/^\*END/ { skip = 0 }
