/* A model that stops inside a clock-to-output table */
library (eis_warp_func_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80,310.015");
    index_2("22.9091,46.08,92.16,184.32");
  }
  cell (eis_warp) {
    pin("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("ring_out_data[4]") {
      direction : output;
      capacitance : 22.9091;
      max_transition : 320.00000;
      max_capacitance : 184.32001;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("335.78,402.95,535.44,799.97",\
 "353.32,420.49,552.98,817.51",\
 "373.03,440.2,572.69,837.22");
