/* ============================================================================
 * cells_unreadable.lib
 * Library with an AOI whose terms cannot be read
 * ============================================================================ */

library (cells_unreadable) {
  cell (AOIXYx1_ASAP7_75t_R) { area : 0.1; }
  cell (AOI31xp33_ASAP7_75t_R) { area : 0.1; }
  cell (FAx1_ASAP7_75t_R) { area : 0.2; }
}
