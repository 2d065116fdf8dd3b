# Hand-off view helpers

# Every view script names itself in ::views_tag before it sources this file.
# openroad passes no arguments to a script, so inputs come from VIEWS_* variables.

proc views_setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

proc views_required {name} {
    set value [views_setting $name]
    if {$value eq ""} {
        views_fail "$name is not set"
    }
    return $value
}

proc views_progress {text} {
    puts "$::views_tag: $text"
    flush stdout
}

proc views_fail {text} {
    puts "$::views_tag: FAIL $text"
    flush stdout
    exit 1
}

proc views_input {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        views_fail "missing or empty input $path"
    }
    return $path
}

# Load a database
proc views_read_db {path} {
    views_input $path
    views_progress "reading $path"
    if {[catch {read_db $path} message]} {
        views_fail "cannot load $path: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        views_fail "$path holds no design"
    }
    return $block
}

# Read Liberty files into one corner, or into a named corner of several
proc views_read_liberty {files {corner ""}} {
    if {[llength $files] == 0} {
        views_fail "no Liberty files named"
    }
    foreach file $files {
        views_input $file
        if {$corner eq ""} {
            set status [catch {read_liberty $file} message]
        } else {
            set status [catch {read_liberty -corner $corner $file} message]
        }
        if {$status} {
            views_fail "cannot read $file: $message"
        }
    }
}

# List the signal ports of the block, with their directions as LEF spells them
proc views_block_ports {block} {
    set ports [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        dict set ports [$bterm getName] [$bterm getIoType]
    }
    return $ports
}

# Read one LEF macro
# Returns a dict with name, width, height, pins (name to direction, use and
# rectangles {layer x0 y0 x1 y1}) and obstructions (layer to rectangles). A
# line that the reader does not know stops the check, so that no shape goes
# unread.
proc views_read_lef {path} {
    views_input $path
    set channel [open $path]
    set lef [dict create name "" width "" height "" pins [dict create] obstructions [dict create]]
    set macros 0
    set section ""
    set pin ""
    set layer ""
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        switch -glob -- $keyword {
            "" - "#*" - VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - FOREIGN - CLASS -
            ORIGIN - SYMMETRY - SITE - PORT - SHAPE - ANTENNA* {
            }
            MACRO {
                incr macros
                dict set lef name [lindex $words 1]
            }
            SIZE {
                dict set lef width [lindex $words 1]
                dict set lef height [lindex $words 3]
            }
            PIN {
                set section pin
                set pin [lindex $words 1]
                set layer ""
                dict set lef pins $pin [dict create direction "" use "" rects {}]
            }
            DIRECTION - USE {
                if {$section ne "pin"} {
                    close $channel
                    views_fail "$path line $number: $keyword outside a pin"
                }
                dict set lef pins $pin [string tolower $keyword] [lindex $words 1]
            }
            OBS {
                set section obs
                set layer ""
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$layer eq "" || [llength $words] != 5} {
                    close $channel
                    views_fail "$path line $number: a rectangle without a layer or with other than four numbers"
                }
                set rect [lrange $words 1 4]
                if {$section eq "pin"} {
                    dict with lef {
                        dict with pins $pin {
                            lappend rects [list $layer {*}$rect]
                        }
                    }
                } elseif {$section eq "obs"} {
                    dict with lef {
                        dict lappend obstructions $layer $rect
                    }
                } else {
                    close $channel
                    views_fail "$path line $number: a rectangle outside a pin or the obstructions"
                }
            }
            END {
                if {$section eq "pin" && [lindex $words 1] eq $pin} {
                    set section ""
                } elseif {$section eq "obs" && [llength $words] == 1} {
                    set section ""
                }
            }
            default {
                close $channel
                views_fail "$path line $number: '$keyword' is not read by this check"
            }
        }
    }
    close $channel
    if {$macros != 1} {
        views_fail "$path holds $macros macros, not one"
    }
    if {[dict get $lef width] eq ""} {
        views_fail "$path gives no SIZE"
    }
    return $lef
}

# Read the one cell of a Liberty timing model
# Returns a dict with the library's nominal voltage and temperature, the cell
# name and its pins (name to direction, clock flag and arcs {type related
# first_value}). Bus groups only carry their bits' pins.
proc views_read_timing_model {path} {
    views_input $path
    set channel [open $path]
    set model [dict create voltage "" temperature "" cells {} pins [dict create]]
    set pin ""
    set arc ""
    set related ""
    set value ""
    set depth 0
    set pin_depth -1
    set arc_depth -1
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*nom_voltage\s*:\s*([-0-9.eE+]+)} $line -> number]} {
            dict set model voltage $number
        } elseif {[regexp {^\s*nom_temperature\s*:\s*([-0-9.eE+]+)} $line -> number]} {
            dict set model temperature $number
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            dict lappend model cells $name
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            set pin_depth $depth
            dict set model pins $pin [dict create direction "" clock 0 arcs {}]
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set model pins $pin direction $direction
        } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
            dict set model pins $pin clock 1
        } elseif {$pin ne "" && [regexp {^\s*timing\s*\(\s*\)} $line]} {
            set arc_depth $depth
            set arc ""
            set related ""
            set value ""
        } elseif {$arc_depth >= 0 && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            set arc $type
        } elseif {$arc_depth >= 0 && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
            set related $name
        } elseif {$arc_depth >= 0 && $value eq "" && [regexp {^\s*values\s*\(\s*"([-0-9.eE+]+)} $line -> number]} {
            set value $number
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$arc_depth >= 0 && $depth <= $arc_depth} {
            dict with model {
                dict with pins $pin {
                    lappend arcs [list $arc $related $value]
                }
            }
            set arc_depth -1
        }
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
            set pin_depth -1
        }
    }
    close $channel
    if {$depth != 0} {
        views_fail "$path: braces do not balance"
    }
    return $model
}

# Wrap a paragraph into lines of at most width columns
proc views_wrap {text {width 79}} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    if {$line ne ""} {
        lappend lines $line
    }
    return [join $lines \n]
}

# Match a port against patterns: globs, or bus ranges such as tdata[255:240]
proc views_matches {name patterns} {
    foreach pattern $patterns {
        if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $pattern -> bus high low]} {
            if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus &&
                $bit >= min($high, $low) && $bit <= max($high, $low)} {
                return 1
            }
        } elseif {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
