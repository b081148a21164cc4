/* Timing view of the small block */
library (mini_block_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40");
    index_2("0.5,10");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,10");
  }
  type (d) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("mini_block") {
    area : 200;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    bus("d") {
      bus_type : d;
      direction : input;
    pin("d[1]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("40.0,37.0",\
 "42.0,39.0");
        }
        fall_constraint(template_1) {
 values("40.0,37.0",\
 "42.0,39.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("50.0,47.0",\
 "52.0,49.0");
        }
        fall_constraint(template_1) {
 values("50.0,47.0",\
 "52.0,49.0");
        }
      }
    }
    pin("d[0]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("40.0,37.0",\
 "42.0,39.0");
        }
        fall_constraint(template_1) {
 values("40.0,37.0",\
 "42.0,39.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("55.0,52.0",\
 "57.0,54.0");
        }
        fall_constraint(template_1) {
 values("55.0,52.0",\
 "57.0,54.0");
        }
      }
    }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("10.0,7.0",\
 "12.0,9.0");
        }
        fall_constraint(template_1) {
 values("10.0,7.0",\
 "12.0,9.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("20.0,17.0",\
 "22.0,19.0");
        }
        fall_constraint(template_1) {
 values("20.0,17.0",\
 "22.0,19.0");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("250.0,260.0",\
 "254.0,264.0");
        }
        rise_transition(template_3) {
 values("8,20");
        }
        cell_fall(template_2) {
 values("245.0,255.0",\
 "249.0,259.0");
        }
        fall_transition(template_3) {
 values("8,20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("300.0,310.0",\
 "304.0,314.0");
        }
        rise_transition(template_3) {
 values("8,20");
        }
        cell_fall(template_2) {
 values("295.0,305.0",\
 "299.0,309.0");
        }
        fall_transition(template_3) {
 values("8,20");
        }
      }
    }
  }
}
