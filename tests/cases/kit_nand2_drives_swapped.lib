/* ---------------------------------------------------------------------------
   kit_nand2_drives_swapped.lib : cut-down kit whose NAND2 names swap drives
   ---------------------------------------------------------------------------
   sg13g2_nand2_1 carries the delay tables of a drive-2 gate and sg13g2_nand2_2
   those of a drive-1 gate, so the weakest NAND2 by query is not the one named
   _1 and the kit update must stop. */

library (kit_nand2_drives_swapped) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  voltage_unit : "1V";
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.6");
    index_2 ("0.001, 0.101");
  }
  cell (sg13g2_inv_1) {
    area : 5.44;
    cell_footprint : "IN";
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (Y) {
      direction : "output";
      function : "!(A)";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.03, 0.43", "0.08, 0.48");
        }
        cell_fall (delay_2x2) {
          values ("0.03, 0.43", "0.08, 0.48");
        }
      }
    }
  }
  cell (sg13g2_inv_2) {
    area : 7.26;
    cell_footprint : "IN";
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (Y) {
      direction : "output";
      function : "!(A)";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.03, 0.23", "0.08, 0.28");
        }
        cell_fall (delay_2x2) {
          values ("0.03, 0.23", "0.08, 0.28");
        }
      }
    }
  }
  cell (sg13g2_buf_1) {
    area : 7.26;
    cell_footprint : "BU";
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (X) {
      direction : "output";
      function : "A";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.07, 0.47", "0.12, 0.52");
        }
        cell_fall (delay_2x2) {
          values ("0.07, 0.47", "0.12, 0.52");
        }
      }
    }
  }
  cell (sg13g2_buf_2) {
    area : 9.07;
    cell_footprint : "BU";
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (X) {
      direction : "output";
      function : "A";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.08, 0.28", "0.13, 0.33");
        }
        cell_fall (delay_2x2) {
          values ("0.08, 0.28", "0.13, 0.33");
        }
      }
    }
  }
  cell (sg13g2_nand2_1) {
    area : 7.26;
    cell_footprint : "nand2";
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (B) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (Y) {
      direction : "output";
      function : "!(A*B)";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.04, 0.19", "0.09, 0.24");
        }
        cell_fall (delay_2x2) {
          values ("0.04, 0.19", "0.09, 0.24");
        }
      }
      timing () {
        related_pin : "B";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.04, 0.19", "0.09, 0.24");
        }
        cell_fall (delay_2x2) {
          values ("0.04, 0.19", "0.09, 0.24");
        }
      }
    }
  }
  cell (sg13g2_nand2_2) {
    area : 10.89;
    cell_footprint : "nand2";
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (B) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (Y) {
      direction : "output";
      function : "!(A*B)";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.04, 0.34", "0.09, 0.39");
        }
        cell_fall (delay_2x2) {
          values ("0.04, 0.34", "0.09, 0.39");
        }
      }
      timing () {
        related_pin : "B";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.04, 0.34", "0.09, 0.39");
        }
        cell_fall (delay_2x2) {
          values ("0.04, 0.34", "0.09, 0.39");
        }
      }
    }
  }
  cell (sg13g2_nor2_1) {
    area : 7.26;
    cell_footprint : "nor2";
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (B) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (Y) {
      direction : "output";
      function : "!(A+B)";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.65", "0.10, 0.70");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.65", "0.10, 0.70");
        }
      }
      timing () {
        related_pin : "B";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.65", "0.10, 0.70");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.65", "0.10, 0.70");
        }
      }
    }
  }
  cell (sg13g2_nor2_2) {
    area : 10.89;
    cell_footprint : "nor2";
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (B) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (Y) {
      direction : "output";
      function : "!(A+B)";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.35", "0.10, 0.40");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.35", "0.10, 0.40");
        }
      }
      timing () {
        related_pin : "B";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.35", "0.10, 0.40");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.35", "0.10, 0.40");
        }
      }
    }
  }
  cell (sg13g2_dlygate4sd1_1) {
    area : 14.52;
    cell_footprint : "DLY1";
    pin (A) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (X) {
      direction : "output";
      function : "A";
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.2, 0.6", "0.25, 0.65");
        }
        cell_fall (delay_2x2) {
          values ("0.2, 0.6", "0.25, 0.65");
        }
      }
    }
  }
}
