# Detailed route of changed nets on a routed database
#
# On a routed database, the router can stop with DRT-1231 (a pin without an
# access point) on a pin of a net that was not touched, next to new or moved
# cells (signoff help closing, ECO traps). The wires of every net on that
# pin's instance are then taken off, and the router runs again. Any other
# error, an unparsed DRT-1231 line, or more than max_rounds such stops fails
# the stage.

# Instances named in the DRT-1231 lines of a router log
proc drt1231_insts {block log_file} {
  set channel [open $log_file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set insts {}
  foreach line $lines {
    if {![string match {*DRT-1231*} $line]} continue
    foreach word [regexp -all -inline {[^\s()]+/[^\s()]+} $line] {
      set cut [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$cut - 1}]]]
      if {$inst ne "NULL"} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  return $insts
}

proc route_changed_nets {drc_report log_file {max_rounds 6}} {
  global droute_end_iter
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set failed [catch {
      tee -file $log_file [list detailed_route -output_drc $drc_report \
        -drc_report_iter_step 5 -droute_end_iter $droute_end_iter -verbose 1]
    } message]
    if {!$failed} {
      puts "Detailed route of the changed nets ended in round $round"
      return $round
    }
    if {$message ne "DRT-1231" || $round >= $max_rounds} {
      error "detailed route stopped with $message in round $round (log $log_file)"
    }
    set insts [drt1231_insts $block $log_file]
    if {[dict size $insts] == 0} {
      error "detailed route stopped with DRT-1231, and no instance was found in its message (log $log_file)"
    }
    # Take the wires off every signal net of those instances
    set nets {}
    dict for {name inst} $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "DRT-1231 in round $round on [join [dict keys $insts]]: took the wires off [dict size $nets] nets, routing again"
  }
}
