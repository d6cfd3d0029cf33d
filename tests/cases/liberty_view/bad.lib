library (barbtail_dir_case) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type ("core0_req_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("barbtail_dir") {
    pin("clk") {
      direction : input;
      capacitance : 0.0100;
    }
    pin("rst_n") {
      direction : output;
      capacitance : 0.0020;
    }
    pin("core0_req_valid") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.20000");
        }
        fall_constraint(scalar) {
          values("1.30000");
        }
      }
    }
    bus("core0_req_data") {
      bus_type : core0_req_data;
      direction : input;
      pin("core0_req_data[1]") {
        direction : input;
        capacitance : 0.0020;
      }
    }
    pin("core0_req_ready") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("core0_req_credit") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("2.10000");
        }
        cell_fall(scalar) {
          values("2.00000");
        }
      }
    }
  }
}
