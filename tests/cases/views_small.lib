/* Small block for the view check's cases */
library (views_small_SS) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("5,10,20");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("5,10,20");
  }
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("dout") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("views_small") {
    area : 352.000;
    is_macro_cell : true;
    timing_model_type : extracted;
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
      capacitance : 0.6000;
      clock : true;
    }
    bus("din") {
      bus_type : din;
      direction : input;
      pin("din[3]") {
        direction : input;
        capacitance : 0.6000;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
      }
      pin("din[2]") {
        direction : input;
        capacitance : 0.6000;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
      }
      pin("din[1]") {
        direction : input;
        capacitance : 0.6000;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
      }
      pin("din[0]") {
        direction : input;
        capacitance : 0.6000;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
      }
    }
    bus("dout") {
      bus_type : dout;
      direction : output;
      pin("dout[1]") {
        direction : output;
        capacitance : 0.6000;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
 values("300,310,330",\
 "305,315,335");
          }
          rise_transition(template_2) {
 values("20,40,80");
          }
          cell_fall(template_1) {
 values("300,310,330",\
 "305,315,335");
          }
          fall_transition(template_2) {
 values("20,40,80");
          }
        }
      }
      pin("dout[0]") {
        direction : output;
        capacitance : 0.6000;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
 values("300,310,330",\
 "305,315,335");
          }
          rise_transition(template_2) {
 values("20,40,80");
          }
          cell_fall(template_1) {
 values("300,310,330",\
 "305,315,335");
          }
          fall_transition(template_2) {
 values("20,40,80");
          }
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.6000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20");
        }
        fall_constraint(scalar) {
          values("20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20");
        }
        fall_constraint(scalar) {
          values("20");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.6000;
    }
  }
}
