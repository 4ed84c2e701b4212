/* Test view with two data bits, one index bit and one trim bit */
library (tiadc_lane_SS) {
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
 values("160,150",\
"180,170");
        }
        fall_constraint(constraint_2x2) {
 values("155,145",\
"175,165");
        }
      }
      timing() {
        related_pin : "clk_hi";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("-90,-70",\
"-110,-90");
        }
        fall_constraint(constraint_2x2) {
 values("-100,-80",\
"-120,-100");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("162,152",\
"182,172");
        }
        fall_constraint(constraint_2x2) {
 values("157,147",\
"177,167");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("-88,-68",\
"-108,-88");
        }
        fall_constraint(constraint_2x2) {
 values("-98,-78",\
"-118,-98");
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
 values("150,140",\
"170,160");
        }
        fall_constraint(constraint_2x2) {
 values("145,135",\
"165,155");
        }
      }
      timing() {
        related_pin : "clk_hi";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("-100,-80",\
"-120,-100");
        }
        fall_constraint(constraint_2x2) {
 values("-110,-90",\
"-130,-110");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("152,142",\
"172,162");
        }
        fall_constraint(constraint_2x2) {
 values("147,137",\
"167,157");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("-98,-78",\
"-118,-98");
        }
        fall_constraint(constraint_2x2) {
 values("-108,-88",\
"-128,-108");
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
 values("380,400",\
"400,420");
        }
        cell_fall(delay_2x2) {
 values("370,390",\
"390,410");
        }
      }
      timing() {
        related_pin : "clk_hi";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("400,420",\
"420,440");
        }
        cell_fall(delay_2x2) {
 values("390,410",\
"410,430");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("382,402",\
"402,422");
        }
        cell_fall(delay_2x2) {
 values("372,392",\
"392,412");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("402,422",\
"422,442");
        }
        cell_fall(delay_2x2) {
 values("392,412",\
"412,432");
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
 values("360,380",\
"380,400");
        }
        cell_fall(delay_2x2) {
 values("350,370",\
"370,390");
        }
      }
      timing() {
        related_pin : "clk_hi";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("380,400",\
"400,420");
        }
        cell_fall(delay_2x2) {
 values("370,390",\
"390,410");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("362,382",\
"382,402");
        }
        cell_fall(delay_2x2) {
 values("352,372",\
"372,392");
        }
      }
      timing() {
        related_pin : "clk_lo";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("382,402",\
"402,422");
        }
        cell_fall(delay_2x2) {
 values("372,392",\
"392,412");
        }
      }
    }
  }
}
