# expect: outline
# says: die 416
# A die ten microns wider than the banks call for.
set box [$block getDieArea]
$block setDieArea [odb::Rect [$box xMin] [$box yMin] [expr {[$box xMax] + 10 * $dbu}] [$box yMax]]
