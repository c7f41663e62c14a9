library (mme_bank_case) {
  time_unit : "1ps";
  lu_table_template (template_1) {
    variable_1 : related_pin_transition;
    index_1 ("5, 40");
  }
  cell (mme_bank) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (lane0_valid) {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (template_1) {
          values ("60.1, 62.4");
        }
      }
    }
    pin (scan_en) {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (template_1) {
          values ("90.0, 93.5");
        }
      }
    }
  }
}
