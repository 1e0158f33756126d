library (equal_buffers) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 1.0");
    index_2 ("0.001, 0.3");
  }
  cell (sg13g2_dlygate4sd1_1) {
    area : 7.0;
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (X) {
      direction : "output";
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) {
          values ("0.5, 1.9", "0.5, 1.9");
        }
        cell_fall (delay_2x2) {
          values ("0.5, 1.9", "0.5, 1.9");
        }
      }
    }
  }
  cell (sg13g2_buf_1) {
    area : 7.0;
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (X) {
      direction : "output";
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) {
          values ("0.07, 1.4", "0.07, 1.4");
        }
        cell_fall (delay_2x2) {
          values ("0.07, 1.4", "0.07, 1.4");
        }
      }
    }
  }
  cell (sg13g2_buf_2) {
    area : 7.0;
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (X) {
      direction : "output";
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) {
          values ("0.07, 1.4", "0.07, 1.4");
        }
        cell_fall (delay_2x2) {
          values ("0.07, 1.4", "0.07, 1.4");
        }
      }
    }
  }
  cell (sg13g2_inv_1) {
    area : 7.0;
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (Y) {
      direction : "output";
      function : "!(A)";
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) {
          values ("0.03, 1.2", "0.03, 1.2");
        }
        cell_fall (delay_2x2) {
          values ("0.03, 1.2", "0.03, 1.2");
        }
      }
    }
  }
}
