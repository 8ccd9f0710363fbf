# WIRE DIGESTS
# Each signal net's routed wire as a digest of its shapes: every segment's
# layer and rectangle and every via's name and place, sorted. The router
# writes a net back in its own encoding even where it left the shapes as
# they were (run r13: all 320 clock nets with a non-default rule), so the
# encoded data is not compared; equal shapes mean a wire left as it was.
proc wire_shapes {wire} {
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $shapes]
}

proc wire_digest {wire} {
  set text [join [wire_shapes $wire] \n]
  return [format %08x%08x [zlib crc32 $text] [zlib adler32 $text]]
}

proc wire_digests {} {
  set digests [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    dict set digests [$net getName] [expr {$wire eq "NULL" ? "none" : [wire_digest $wire]}]
  }
  return $digests
}

# Nets whose wire differs between two sets of digests. A net that is gone
# from the later set counts as changed.
proc changed_wires {before after} {
  set changed {}
  dict for {name digest} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $digest} {
      lappend changed $name
    }
  }
  return $changed
}

# Each signal net's terminals, instance pins and ports, as one digest, so
# that a buffer put in or taken out shows on the nets around it.
proc terminal_digests {} {
  set digests [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set digests [$net getName] [zlib crc32 [join [lsort $names]]]
  }
  return $digests
}
