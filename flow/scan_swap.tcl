# Scan flip-flop swap

# Synchronizer stages stay plain flip-flops, outside every chain. The
# wrappers name them stage1 and stage2, a name no other register may take.
set sync_name_rule {(^|[./])stage[12](\[[0-9]+\])?(\$.*)?$}

set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

proc scan_twin_master {master_name} {
    global scan_twins
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
        return ""
    }
    if {![dict exists $scan_twins $base]} {
        return ""
    }
    return [[ord::get_db] findMaster "[dict get $scan_twins $base]$flavour"]
}

set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set kept_sync {}
set no_twin {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $sync_name_rule [string map {\\ {}} $name]]} {
        lappend kept_sync $name
        continue
    }
    set twin [scan_twin_master [$master getName]]
    if {$twin eq ""} {
        lappend no_twin "$name ([$master getName])"
        continue
    }

    # Replace the flop under its own name, keeping D, CLK and QN
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "swapped $swapped flip-flops to their scan twins"
puts "kept [llength $kept_sync] synchronizer flip-flops out of scan:"
foreach name [lsort $kept_sync] {
    puts "  $name"
}
if {[llength $no_twin] > 0} {
    puts "[llength $no_twin] flip-flops have no scan twin:"
    foreach name [lsort $no_twin] {
        puts "  $name"
    }
    error "every flip-flop outside the synchronizers needs a scan twin"
}
