library (views_bad_func_ss) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_map("VDD", 1.60);
  voltage_map("VSS", 0.00);
  cell ("views_bad") {
    area : 200.0;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0020;
    }
    pin("d_in") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.120");
        }
        fall_constraint(scalar) {
          values("0.150");
        }
      }
    }
    pin("q_out") {
      direction : input;
      capacitance : 0.0010;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.400");
        }
        cell_fall(scalar) {
          values("0.380");
        }
      }
    }
  }
}
