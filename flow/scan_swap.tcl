# Scan flip-flop swap

# Replace every DFFHQN by its SDFH twin under the same name
# The twins add SE and SI, so the master can't be swapped in place: a new
# instance takes over the nets, and the old one goes. SE joins scan_en at once;
# SI stays open until the chains are stitched by location.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$twin eq "NULL" || $twin eq ""} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_$threshold for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}.unscanned"
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL" && $net ne ""} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

# Join the new cells to the supplies
global_connect

# Refuse any flip-flop or latch left without scan
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        error "scan swap: $master [$inst getName] has no scan twin"
    }
}
puts "scan swap: $swapped flip-flops now scan flip-flops"
