/* Hand-off bad case: typical view of the small top */
library (trace_compressor_typ) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.20;
  voltage_map("VDD", 1.20);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.0186,0.174");
    index_2("0.0186,0.174");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.0186,0.174");
    index_2("0.001,0.02");
  }
  cell ("trace_compressor") {
    area : 600.000;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0040;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
 values("0.22400");
        }
        fall_constraint(scalar) {
 values("0.22400");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
 values("0.76800");
        }
        fall_constraint(scalar) {
 values("0.76800");
        }
      }
    }
    pin("haddr[0]") {
      direction : input;
      capacitance : 0.0021;
    }
    pin("haddr[1]") {
      direction : input;
      capacitance : 0.0001;
    }
    pin("hsel") {
      direction : input;
      capacitance : 0.0038;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("-0.03200,-0.01920",\
 "-0.04480,-0.02560");
        }
        fall_constraint(template_1) {
 values("-0.03200,-0.01920",\
 "-0.04480,-0.02560");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.13440,0.16000",\
 "0.12160,0.14720");
        }
        fall_constraint(template_1) {
 values("0.13440,0.16000",\
 "0.12160,0.14720");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0038;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.06400,0.07680",\
 "0.05120,0.07040");
        }
        fall_constraint(template_1) {
 values("0.06400,0.07680",\
 "0.05120,0.07040");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.19840,0.22400",\
 "0.18560,0.21120");
        }
        fall_constraint(template_1) {
 values("0.19840,0.22400",\
 "0.18560,0.21120");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0030;
    }
    pin("irq") {
      direction : output;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("1.65120,1.70240",\
 "1.68960,1.74080");
        }
        cell_fall(template_2) {
 values("1.65120,1.70240",\
 "1.68960,1.74080");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("1.72160,1.77280",\
 "1.76000,1.81120");
        }
        cell_fall(template_2) {
 values("1.72160,1.77280",\
 "1.76000,1.81120");
        }
      }
    }
  }
}
