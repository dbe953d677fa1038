library (view_timing_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0,5,20");
  }
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  cell ("view_timing_bad") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("request") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("42.0,50.0",\
 "38.0,46.0");
        }
        fall_constraint(check_template) {
 values("44.0,52.0",\
 "40.0,48.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("12.0,10.0",\
 "14.0,12.0");
        }
        fall_constraint(check_template) {
 values("13.0,11.0",\
 "15.0,13.0");
        }
      }
    }
    pin("grant") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("300.0,305.0,320.0",\
 "310.0,315.0,330.0");
        }
        cell_fall(delay_template) {
 values("290.0,295.0,310.0",\
 "300.0,305.0,320.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("340.0,345.0,360.0",\
 "350.0,355.0,370.0");
        }
        cell_fall(delay_template) {
 values("330.0,335.0,350.0",\
 "340.0,345.0,360.0");
        }
      }
    }
  }
}
