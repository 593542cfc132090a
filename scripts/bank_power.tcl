# ============================================================================
# bank_power.tcl
# Connectivity dump of a database for bank power
# ============================================================================

set odb $::env(BANK_ODB)
set out $::env(BANK_DUMP)
if {![file exists $odb]} { puts "ERROR: no database $odb"; exit 1 }

read_db $odb
set block [ord::get_db_block]
set file [open $out w]

# One line per instance: name, master, then pin=net pairs
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set line [list [$inst getName] [$master getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set direction [[$iterm getMTerm] getIoType]
        lappend line "[[$iterm getMTerm] getName]:$direction=[$net getName]"
    }
    puts $file [join $line "\t"]
}
close $file
puts "DUMPED [llength [$block getInsts]] instances"
