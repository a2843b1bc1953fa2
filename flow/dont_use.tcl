# Cells barred from repair

set barred_cells {
    DFFHQx4_*     {no scan twin: every flip-flop is an SDFH after the scan swap}
    DFFLQ*        {falling edge and no scan twin}
    DFFASRHQN*    {asynchronous set and reset, no scan twin}
    DHL*          {latches: only the scan stitch places latches, as lockups}
    DLL*          {latches: only the scan stitch places latches, as lockups}
    SDF*          {drive: with the scan flip-flops free (run hold-A) placement upsized 555 of them for
                   setup that it met without them (+32.8 ps at release 1.0's placement), for 10 um2}
    *x1p*_ASAP7_* {no drive, pin access or threshold reason: with them free (run hold-D) placement used 19 and
                   took another path, and its clock tree came out with 1,116 buffers against 816 (+300 cells)}
    *xp*_ASAP7_*  {drive: the 21 with an x1 twin have 1.4 to 3.0 times its rise resistance at SS, and the flow
                   never sizes down; the 36 without a twin are barred as synthesis bars them, with no
                   report of their own (NAND4xp75 and AOI31xp67 drive as an x1 does)}
}

# The kit's hold buffers, weaker than any buffer the other repairs need
# (report: drive), are barred except inside hold repair
set hold_cells {HB1xp67_ASAP7_* HB2xp67_ASAP7_* HB3xp67_ASAP7_* HB4xp67_ASAP7_*}

# Bar the listed cells; the hold buffers stay barred outside hold repair
proc bar_cells {} {
    set patterns {}
    dict for {pattern reason} $::barred_cells { lappend patterns $pattern }
    set_dont_use $patterns
}

# Repair hold with the kit's hold buffers, then bar them again
# Only endpoints under the margin get buffers: the margin is measured, so
# endpoints that meet it are not padded further (tools/hold_repair.tcl).
source tools/hold_repair.tcl
source tools/setup_repair.tcl
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_hold_below_margin $margin
    set_dont_use $::hold_cells
}
