library (blk_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_unit : "1V";
  define (ways_through, pin, string);

  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.05, 0.2");
    index_2("0.05, 0.2");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.05, 0.2");
    index_2("0.005, 0.05");
  }
  lu_table_template(load_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.005, 0.02, 0.05");
  }
  lu_table_template(pulse_2) {
    variable_1 : related_pin_transition;
    index_1("0.05, 0.2");
  }

  type (dout) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("blk") {
    area : 5000.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0100;
      rise_capacitance : 0.010000;
      fall_capacitance : 0.009800;
      max_transition : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(pulse_2) {
          values("0.405, 0.42");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("2.5");
        }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 0.0040;
      rise_capacitance : 0.004000;
      fall_capacitance : 0.004000;
      max_transition : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("0.11, 0.185", \
                 "0.065, 0.14");
        }
        fall_constraint(check_2x2) {
          values("0.13, 0.205", \
                 "0.085, 0.16");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("0.06, 0.03", \
                 "0.12, 0.09");
        }
        fall_constraint(check_2x2) {
          values("0.07, 0.04", \
                 "0.13, 0.1");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      ways_through : "1 0.21";
      capacitance : 0.0060;
      rise_capacitance : 0.006000;
      fall_capacitance : 0.006000;
      max_transition : 0.5;
    }
    bus("dout") {
      bus_type : dout;
      direction : output;
      capacitance : 0.0000;
    pin("dout[0]") {
      direction : output;
      capacitance : 0.0020;
      rise_capacitance : 0.002000;
      fall_capacitance : 0.002000;
      max_transition : 0.5;
      max_capacitance : 0.1;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("0.3105, 0.495", \
                 "0.342, 0.54");
        }
        rise_transition(load_3) {
          values("0.045, 0.12, 0.27");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("0.3305, 0.515", \
                 "0.362, 0.56");
        }
        rise_transition(load_3) {
          values("0.045, 0.12, 0.27");
        }
        cell_fall(delay_2x2) {
          index_2("0.008, 0.04");
          values("0.3211, 0.4355", \
                 "0.3604, 0.482");
        }
        fall_transition(load_3) {
          values("0.038, 0.098, 0.218");
        }
      }
    }
    pin("dout[1]") {
      direction : output;
      capacitance : 0.0020;
      rise_capacitance : 0.002000;
      fall_capacitance : 0.002000;
      max_transition : 0.5;
      max_capacitance : 0.1;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("0.3305, 0.515", \
                 "0.362, 0.56");
        }
        rise_transition(load_3) {
          values("0.045, 0.12, 0.27");
        }
      }
      timing() {
        related_pin : "test_mode";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(delay_2x2) {
          values("0.18, 0.315", \
                 "0.225, 0.36");
        }
        cell_fall(delay_2x2) {
          values("0.18, 0.315", \
                 "0.225, 0.36");
        }
      }
    }
    }
  }
}
