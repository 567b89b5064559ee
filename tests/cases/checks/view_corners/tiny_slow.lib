library (tiny) {
  time_unit : "1ps" ;
  capacitive_load_unit (1,ff) ;
  lu_table_template (template_1) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("5, 50") ;
    index_2 ("1, 10") ;
  }
  cell (tiny) {
    pin (clk) {
      direction : input ;
      clock : true ;
    }
    pin (q) {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (template_1) {
          values ("348.61,373.39", \
            "348.61,373.39") ;
        }
        cell_fall (template_1) {
          values ("340.2,380.5", \
            "340.2,380.5") ;
        }
      }
    }
  }
}
