# Scan flops take the place of the plain ones under the same instance names,
# pin for pin, with SCE on scan_en. SCD stays open until the chains are
# stitched after global placement. The kit's scan_replace crashes once the
# power grid exists, so this runs from the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set old [$inst getMaster]
  if {![dict exists $scan_swap [$old getName]]} continue
  set new [$db findMaster [dict get $scan_swap [$old getName]]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"
