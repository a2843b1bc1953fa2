# Abstract read by OpenROAD

# Read the technology with its OVERLAP layer, then the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)

# Count what the reader kept of the block
set master [[ord::get_db] findMaster vaf]
if {$master eq "NULL"} {
    puts "abstract read: FAIL, no macro vaf in $::env(ABSTRACT)"
    exit 1
}
set layers {}
foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
}
set pins [llength [$master getMTerms]]
puts "abstract read: vaf [expr {[$master getWidth] / 1000.0}] by [expr {[$master getHeight] / 1000.0}] um, $pins pins"
dict for {layer count} $layers {
    puts "abstract read: $layer obstruction in $count rectangles"
}

# Stop unless the outline and every routing layer came through
foreach layer {OVERLAP M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
        puts "abstract read: FAIL, no $layer obstruction was read"
        exit 1
    }
}
set stream [open $::env(ABSTRACT)]
set written [regexp -all -line {^  PIN } [read $stream]]
close $stream
if {$pins != $written} {
    puts "abstract read: FAIL, $pins pins read of the $written written"
    exit 1
}
puts "abstract read: PASS"
