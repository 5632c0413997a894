read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getType]
    if {$kind eq "CORE_WELLTAP" || [string match "*tap*" [$master getName]]} continue
    set box [$inst getBBox]
    puts $out "[expr {[$master isBlock] ? "macro" : "cell"}] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
