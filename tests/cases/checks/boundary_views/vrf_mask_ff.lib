library (vrf_mask_ff) {
  time_unit : "1ps";
  cell (vrf_mask) {
    pin(clk) {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("76.0");
        }
      }
    }
  }
}
