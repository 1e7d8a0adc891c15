# =============================================================================
# pin_table.tcl          Pin tables of the integration notes
# =============================================================================
# Usage: RUN=r08 [DB=build/flow/final.odb] [DOC=doc/integration.rst]
#        openroad -no_init -exit scripts/pin_table.tcl
# Rewrites the text between the lines ".. begin pin table EDGE" and
# ".. end pin table EDGE" of the document, for each die edge.

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]
set document [expr {[info exists ::env(DOC)] ? $::env(DOC) : "doc/integration.rst"}]
if {![info exists ::env(RUN)] || ![regexp {^r[0-9]+$} $::env(RUN)]} {
  error "RUN must name the run that built $database, such as r08"
}
set run $::env(RUN)
foreach path [list $database $document] {
  if {![file exists $path]} { error "no file $path" }
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# =============================================================================
# Pins by bus
# =============================================================================

set edges {north south west east}
set edge_axes {
  north {west east x west}
  south {west east x west}
  west  {south north y south}
  east  {south north y south}
}
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { error "$name has [llength $bpins] pins" }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} { error "$name has [llength $boxes] shapes" }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]

  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    error "$name lies on no die edge"
  }
  if {$edge in {north south}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set size [list [$box getDX] [$box getDY]]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set size [list [$box getDY] [$box getDX]]
  }

  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus $name
    set bit ""
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  dict lappend buses $bus [list $bit $along $edge $layer $direction $size]
}

# One row for each bus: its bits share an edge, a layer and a direction, and
# run in index order from the west or south end
set rows [dict create]
set sizes {}
dict for {bus bits} $buses {
  set bits [lsort -integer -index 0 [lmap bit $bits { if {[lindex $bit 0] eq ""} { lset bit 0 0 }; set bit }]]
  lassign [lindex $bits 0] low first edge layer direction
  foreach field {2 3 4} {
    if {[llength [lsort -unique [lmap bit $bits { lindex $bit $field }]]] != 1} {
      error "$bus: bits differ in [lindex {- - edge layer direction} $field]"
    }
  }
  foreach bit $bits { lappend sizes [lindex $bit 5] }
  set places [lmap bit $bits { lindex $bit 1 }]
  set count [llength $bits]
  set last [lindex $places end]
  if {$count > 1} {
    set high [lindex $bits end 0]
    if {$high - $low + 1 != $count} { error "$bus: $count bits from $low to $high" }

    # The document states that bit 0 lies at the west or south end
    if {[lsort -real -increasing $places] ne $places} { error "$bus: bits out of index order along the $edge edge" }
    set label "$bus\[$high:$low\]"
    set span [format "%.3f to %.3f" $first $last]
    set pitch [format "%.3f" [expr {abs($last - $first) / ($count - 1)}]]
  } else {
    set label $bus
    set span [format "%.3f" $first]
    set pitch ""
  }
  dict lappend rows $edge [list [expr {min($first, $last)}] $label $direction $count $layer $span $pitch]
}
set sizes [lsort -unique $sizes]
if {[llength $sizes] != 1} { error "pins differ in size: $sizes" }
lassign [lindex $sizes 0] pin_width pin_depth

# =============================================================================
# Tables
# =============================================================================

proc rst_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
    lappend lines [string trimright [join $cells " "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc wrap {text width} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

set blocks [dict create]
foreach edge $edges {
  if {![dict exists $rows $edge]} { error "no pin on the $edge edge" }
  set edge_rows [lsort -real -index 0 [dict get $rows $edge]]
  set pins 0
  set layers {}
  foreach row $edge_rows {
    incr pins [lindex $row 3]
    lappend layers [lindex $row 4]
  }
  set layers [lsort -unique $layers]
  lassign [dict get $edge_axes $edge] from to axis origin
  set text "The $edge edge carries $pins pins on [join $layers {, }], listed below from $from to $to. The span\
    gives the $axis of the first and the last pin centre in um from the die's $origin edge, and the pitch is the\
    mean step between the bits of a bus. The table is generated by scripts/pin_table.tcl from the final database\
    of run $run and is not edited by hand."
  set text "[wrap $text 116]\n\n"
  append text [rst_table {Pins Dir Width Layer Span Pitch} [lmap row $edge_rows { lrange $row 1 end }]]
  dict set blocks $edge $text
}

# =============================================================================
# Document
# =============================================================================

set stream [open $document]
set lines [split [read $stream] \n]
close $stream

set output {}
set inside ""
set replaced {}
foreach line $lines {
  if {[regexp {^\.\. begin pin table (\w+)$} $line -> edge]} {
    if {$inside ne ""} { error "$document: pin table $edge opens inside $inside" }
    if {![dict exists $blocks $edge]} { error "$document: no edge $edge" }
    if {$edge in $replaced} { error "$document: pin table $edge appears twice" }
    lappend output $line "" [dict get $blocks $edge] ""
    set inside $edge
    continue
  }
  if {[regexp {^\.\. end pin table (\w+)$} $line -> edge]} {
    if {$edge ne $inside} { error "$document: pin table $edge closes without its start" }
    lappend output $line
    lappend replaced $edge
    set inside ""
    continue
  }
  if {$inside eq ""} { lappend output $line }
}
if {$inside ne ""} { error "$document: pin table $inside is not closed" }
foreach edge $edges {
  if {$edge ni $replaced} { error "$document: no place for the $edge pin table" }
}

set stream [open $document w]
puts -nonewline $stream [join $output \n]
close $stream
puts [format "pin_table: %d ports on four edges written to %s, pins %.3f x %.3f um" [dict size $buses] $document \
  [expr {double($pin_width) / $dbu}] [expr {double($pin_depth) / $dbu}]]
