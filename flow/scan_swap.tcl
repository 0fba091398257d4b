# SCAN FLOPS
# Every plain rising-edge flop becomes its scan twin of the same drive and Vt before placement, so
# that placed timing and area include the scan mux. SI is looped back to the flop's own QN until
# the chains are stitched, which leaves no input floating and adds no cell.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]L?)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "Scan flops swapped in: $swapped"
foreach flop $kept {
  puts "Flop left without scan: $flop"
}

# CLOCK GATE TEST ENABLES
# Yosys ties the test enable of the gates that it infers low; shift mode needs them open.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie_net
  }
}
puts "Clock gate test enables joined to scan_en: $joined"
