# The die is widened by one 2.16 um step on its east side, away from the planned outline.
# The utilization check must fail.
set spoiled [ord::get_db_block]
set die [$spoiled getDieArea]
$spoiled setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(2.16 * [[ord::get_db_tech] getDbUnitsPerMicron])}] [$die yMax]]
