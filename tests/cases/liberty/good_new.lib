library (case_new) {
  date : "$Date: Tue Jan  7 10:00:00 2025 $";
  revision : "$Revision: 0.2 $";
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.5");
    index_2 ("0.001, 0.1");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("0.02, 0.5");
    index_2 ("0.02, 0.5");
  }
  cell (case_inv) {
    area : 5.44;
    pin (A) {
      direction : "input";
      capacitance : 0.0030;
      rise_capacitance : 0.0031;
      rise_capacitance_range (0.0028, 0.0034);
      fall_capacitance : 0.0029;
      fall_capacitance_range (0.0026, 0.0032);
    }
    pin (Y) {
      direction : "output";
      function : "!A";
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("0.0101, 0.200", \
                  "0.030, 0.2574");
        }
        cell_fall (delay_2x2) {
          values ("0.008, 0.150", \
                  "0.025, 0.210");
        }
        rise_transition (delay_2x2) {
          values ("0.012, 0.300", "0.040, 0.330");
        }
        fall_transition (delay_2x2) {
          index_1 ("0.02, 0.6");
          index_2 ("0.001, 0.1");
          values ("0.010, 0.250", "0.035, 0.280");
        }
      }
    }
  }
  cell (case_dff) {
    area : 48.0;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      clock : true;
      direction : "input";
      capacitance : 0.0026;
    }
    pin (D) {
      direction : "input";
      capacitance : 0.0020;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("0.102, 0.080", "0.150, 0.120");
        }
        fall_constraint (constraint_2x2) {
          values ("0.120, 0.090", "0.170, 0.140");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("-0.030, -0.010", "-0.060, -0.040");
        }
        fall_constraint (constraint_2x2) {
          values ("-0.020, 0.000", "-0.050, -0.030");
        }
      }
    }
    pin (Q) {
      direction : "output";
      function : "IQ";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        when : "!CLK*D";
        cell_rise (delay_2x2) {
          values ("0.200, 0.400", "0.220, 0.420");
        }
        cell_fall (delay_2x2) {
          values ("0.190, 0.380", "0.210, 0.400");
        }
      }
    }
  }
  cell (case_spare) {
    area : 5.44;
    pin (A) {
      direction : "input";
      capacitance : 0.0030;
    }
  }
}
