library (blk_slow) {
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  define (ways_through, pin, string);

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("30, 120, 400");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("20, 80, 300");
    index_2("20, 60");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("2, 30");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("30, 120, 400");
    index_2("30, 120, 400");
  }
  lu_table_template(template_5) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1("30, 120, 400");
    index_2("30, 120, 400");
  }

  cell ("blk") {
    area : 5000.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 10.0;
      rise_capacitance : 10.0;
      fall_capacitance : 9.8;
      max_transition : 500;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
          values("403, 412, 440");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("2500");
        }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 4.0;
      rise_capacitance : 4.0;
      fall_capacitance : 4.0;
      max_transition : 500;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_4) {
          values("106, 151, 291", \
                 "79, 124, 264", \
                 "-5, 40, 180");
        }
        fall_constraint(template_4) {
          values("126, 171, 311", \
                 "99, 144, 284", \
                 "15, 60, 200");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_5) {
          values("56, 92, 204", \
                 "38, 74, 186", \
                 "-18, 18, 130");
        }
        fall_constraint(template_5) {
          values("66, 102, 214", \
                 "48, 84, 196", \
                 "-8, 28, 140");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      ways_through : "1 0.21";
      capacitance : 6.0;
      rise_capacitance : 6.0;
      fall_capacitance : 6.0;
      max_transition : 500;
    }
    bus("dout") {
      bus_type : dout;
      direction : output;
      capacitance : 0.0;
      pin("dout[1]") {
        direction : output;
        capacitance : 2.0;
        rise_capacitance : 2.0;
        fall_capacitance : 2.0;
        max_transition : 500;
        max_capacitance : 100;
        timing() {
          related_pin : "test_mode";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(template_2) {
            values("216, 336", "234, 354", "300, 420");
          }
          cell_fall(template_2) {
            values("216, 336", "234, 354", "300, 420");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_2) {
            values("384.8, 546.4", "399.2, 565.6", "452, 636");
          }
          rise_transition(template_3) {
            values("30, 170");
          }
        }
      }
      pin("dout[0]") {
        direction : output;
        capacitance : 2.0;
        rise_capacitance : 2.0;
        fall_capacitance : 2.0;
        max_transition : 500;
        max_capacitance : 100;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_2) {
            values("384.8, 546.4", "399.2, 565.6", "452, 636");
          }
          rise_transition(template_3) {
            values("30, 170");
          }
          cell_fall(template_2) {
            values("355.6, 496.8", "372.4, 517.2", "434, 592");
          }
          fall_transition(template_3) {
            values("26, 138");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_2) {
            values("364.8, 526.4", "379.2, 545.6", "432, 616");
          }
          rise_transition(template_3) {
            values("30, 170");
          }
        }
      }
    }
  }
}
