library (pca_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  type ("s_axis_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("pca_top") {
    area : 200.0
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.9;
    }
    pin("s_axis_tready") {
      direction : input;
      capacitance : 0.9;
    }
    pin("s_axis_tvalid") {
      direction : input;
      capacitance : 0.9;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("s_axis_tdata") {
      bus_type : s_axis_tdata;
      direction : input;
      capacitance : 0.0000;
    pin("s_axis_tdata[1]") {
      direction : input;
      capacitance : 0.9;
    }
    pin("s_axis_tdata[0]") {
      direction : input;
      capacitance : 0.9;
    }
    }
  }
}
