library (tiny_block_fast) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell ("tiny_block") {
    area : 100.000 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      max_transition : 320.00;
      clock : true;
      capacitance : 1.2000;
    }
    pin("rst_n") {
      direction : input;
      max_transition : 320.00;
      capacitance : 0.6000;
    }
    pin("valid") {
      direction : output;
      max_capacitance : 46.08;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("28.7");
        }
        cell_fall(scalar) {
          values("28.7");
        }
      }
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      capacitance : 0.0000;
    pin("data_in[3]") {
      direction : input;
      max_transition : 320.00;
      capacitance : 0.5000;
    }
    pin("data_in[2]") {
      direction : input;
      max_transition : 320.00;
      capacitance : 0.5000;
    }
    pin("data_in[1]") {
      direction : input;
      max_transition : 320.00;
      capacitance : 0.5000;
    }
    pin("data_in[0]") {
      direction : input;
      max_transition : 320.00;
      capacitance : 0.5000;
    }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
      capacitance : 0.0000;
      max_capacitance : 46.08;
    }
  }
}
