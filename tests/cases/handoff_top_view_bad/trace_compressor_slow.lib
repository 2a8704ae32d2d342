/* Hand-off bad case: slow view of the small top */
library (trace_compressor_slow) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  voltage_map("VDD", 1.08);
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
 values("0.35000");
        }
        fall_constraint(scalar) {
 values("0.35000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
 values("1.20000");
        }
        fall_constraint(scalar) {
 values("1.20000");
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
 values("-0.05000,-0.03000",\
 "-0.07000,-0.04000");
        }
        fall_constraint(template_1) {
 values("-0.05000,-0.03000",\
 "-0.07000,-0.04000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.21000,0.25000",\
 "0.19000,0.23000");
        }
        fall_constraint(template_1) {
 values("0.21000,0.25000",\
 "0.19000,0.23000");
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
 values("0.10000,0.12000",\
 "0.08000,0.11000");
        }
        fall_constraint(template_1) {
 values("0.10000,0.12000",\
 "0.08000,0.11000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.31000,0.35000",\
 "0.29000,0.33000");
        }
        fall_constraint(template_1) {
 values("0.31000,0.35000",\
 "0.29000,0.33000");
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
 values("2.58000,2.66000",\
 "2.64000,2.72000");
        }
        cell_fall(template_2) {
 values("2.58000,2.66000",\
 "2.64000,2.72000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("2.69000,2.77000",\
 "2.75000,2.83000");
        }
        cell_fall(template_2) {
 values("2.69000,2.77000",\
 "2.75000,2.83000");
        }
      }
    }
  }
}
