/* Test view with two data bits, one index bit and one trim bit */
library (tiadc_lane_FF) {
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("0,10");
  }
  type ("adc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell ("tiadc_lane") {
    area : 100.0;
    is_macro_cell : true;
    pin("clk_hi") {
      direction : input;
      clock : true;
    }
    pin("clk_lo") {
      direction : input;
      clock : true;
    }
    bus("adc_data") {
      bus_type : adc_data;
      direction : input;
    pin("adc_data[1]") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk_hi";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("120,110",\
"140,130");
        }
        fall_constraint(constraint_2x2) {
 values("115,105",\
"135,125");
        }
      }
      timing() {
        related_pin : "clk_hi";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("-130,-110",\
"-150,-130");
        }
        fall_constraint(constraint_2x2) {
 values("-140,-120",\
"-160,-140");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("122,112",\
"142,132");
        }
        fall_constraint(constraint_2x2) {
 values("117,107",\
"137,127");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("-128,-108",\
"-148,-128");
        }
        fall_constraint(constraint_2x2) {
 values("-138,-118",\
"-158,-138");
        }
      }
    }
    pin("adc_data[0]") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk_hi";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("110,100",\
"130,120");
        }
        fall_constraint(constraint_2x2) {
 values("105,95",\
"125,115");
        }
      }
      timing() {
        related_pin : "clk_hi";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("-140,-120",\
"-160,-140");
        }
        fall_constraint(constraint_2x2) {
 values("-150,-130",\
"-170,-150");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("112,102",\
"132,122");
        }
        fall_constraint(constraint_2x2) {
 values("107,97",\
"127,117");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("-138,-118",\
"-158,-138");
        }
        fall_constraint(constraint_2x2) {
 values("-148,-128",\
"-168,-148");
        }
      }
    }
    }
    pin("adc_index[0]") {
      direction : output;
      capacitance : 0.4;
      timing() {
        related_pin : "clk_hi";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("340,360",\
"360,380");
        }
        cell_fall(delay_2x2) {
 values("330,350",\
"350,370");
        }
      }
      timing() {
        related_pin : "clk_hi";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("360,380",\
"380,400");
        }
        cell_fall(delay_2x2) {
 values("350,370",\
"370,390");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("342,362",\
"362,382");
        }
        cell_fall(delay_2x2) {
 values("332,352",\
"352,372");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("362,382",\
"382,402");
        }
        cell_fall(delay_2x2) {
 values("352,372",\
"372,392");
        }
      }
    }
    pin("adc_trim[0]") {
      direction : output;
      capacitance : 0.4;
      timing() {
        related_pin : "clk_hi";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("320,340",\
"340,360");
        }
        cell_fall(delay_2x2) {
 values("310,330",\
"330,350");
        }
      }
      timing() {
        related_pin : "clk_hi";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("340,360",\
"360,380");
        }
        cell_fall(delay_2x2) {
 values("330,350",\
"350,370");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("322,342",\
"342,362");
        }
        cell_fall(delay_2x2) {
 values("312,332",\
"332,352");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("342,362",\
"362,382");
        }
        cell_fall(delay_2x2) {
 values("332,352",\
"352,372");
        }
      }
    }
  }
}
