/*
 * Level: toy_grade
 * Corner: slow
 * Mode: func
 * Liberty: kit tree, release 0.1.4
 * Source: view check case
 */
library (toy_slow_func) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("toy") {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin ("rst_n") {
      direction : input;
      capacitance : 0.01;
    }
    pin ("test_mode") {
      direction : input;
      capacitance : 0.01;
    }
    pin ("bypass_in") {
      direction : input;
      capacitance : 0.01;
    }
    pin ("bypass_out") {
      direction : output;
      timing () {
        related_pin : "bypass_in";
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("0.5");
        }
        cell_fall (scalar) {
          values ("0.5");
        }
        rise_transition (scalar) {
          values ("0.1");
        }
        fall_transition (scalar) {
          values ("0.1");
        }
      }
    }
    bus ("din") {
      bus_type : bus_2;
      direction : input;
      pin ("din[1]") {
        direction : input;
        capacitance : 0.01;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) {
            values ("0.3");
          }
          fall_constraint (scalar) {
            values ("0.3");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) {
            values ("0.1");
          }
          fall_constraint (scalar) {
            values ("0.1");
          }
        }
      }
      pin ("din[0]") {
        direction : input;
        capacitance : 0.01;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) {
            values ("0.3");
          }
          fall_constraint (scalar) {
            values ("0.3");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) {
            values ("0.1");
          }
          fall_constraint (scalar) {
            values ("0.1");
          }
        }
      }
    }
    bus ("dout") {
      bus_type : bus_2;
      direction : output;
      pin ("dout[1]") {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) {
            values ("0.8");
          }
          cell_fall (scalar) {
            values ("0.8");
          }
          rise_transition (scalar) {
            values ("0.1");
          }
          fall_transition (scalar) {
            values ("0.1");
          }
        }
      }
      pin ("dout[0]") {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) {
            values ("0.8");
          }
          cell_fall (scalar) {
            values ("0.8");
          }
          rise_transition (scalar) {
            values ("0.1");
          }
          fall_transition (scalar) {
            values ("0.1");
          }
        }
      }
    }
  }
}
