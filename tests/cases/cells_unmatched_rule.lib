/* ============================================================================
 * cells_unmatched_rule.lib
 * Library in which no ban rule finds a cell
 * ============================================================================ */

library (cells_unmatched_rule) {
  cell (INVx1_ASAP7_75t_R) { area : 0.044; }
  cell (NAND2xp5_ASAP7_75t_R) { area : 0.058; }
}
