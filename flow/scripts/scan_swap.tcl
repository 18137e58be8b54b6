# Scan flops in place of the plain ones

source $::env(SCRIPTS_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Each DFFHQNxN takes SDFHxN of the same Vt. The scan flop has no Q pin, like the plain one,
# so data and clock move over unchanged and the chains invert from one flop to the next.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flop.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan: $swapped flops swapped for scan flops"

write_db $::env(STAGE_OUT)/scan.odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
