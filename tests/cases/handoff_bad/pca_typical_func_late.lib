library (pca_typical) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  cell ("pca_top") {
    pin("clk") {
      direction : input;
      clock : true;
