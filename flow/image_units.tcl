# cell boxes of a placed database by unit, for scripts/unit_picture.py
# IMAGE_DB: the database, IMAGE_OUT: the cell list is written to IMAGE_OUT.cells
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# units by register name; unnamed logic stays grey
set units {
  fetch {fetch.* control.* fab_*}
  program_fifo {program_fifo.*}
  parser {front.prefetch.* front.parser.* front.group_parser.* front.pattern_queue.* front.mask_fifo.*}
  codeword_queue {front.codeword_queue.*}
  decompressor {front.decompressor.*}
  compare {back.compare.* back.control.*}
  dump_log {dump_fifo.* dump_writer.* back.dump.* back.log.*}
  clock_entry {clock_switch.* *_sync.* *_seen.*}
}
set out [open $::env(IMAGE_OUT).cells w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  set group -
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    foreach {unit patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set group $unit
          break
        }
      }
      if {$group ne "-"} {
        break
      }
    }
  } else {
    continue
  }
  puts $out [format "%s %.2f %.2f %.2f %.2f" $group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $out
