library (vrf_lane_ff) {
  time_unit : "1ps";
  cell (vrf_lane) {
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
          values("88.0");
        }
      }
    }
  }
}
