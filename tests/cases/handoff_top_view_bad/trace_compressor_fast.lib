/* Hand-off bad case: fast view of the small top with the slow corner's minimum period, as the router writes it with both corners loaded */
library (trace_compressor_fast) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;
  voltage_map("VDD", 1.32);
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
 values("0.15050");
        }
        fall_constraint(scalar) {
 values("0.15050");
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
 values("-0.02150,-0.01290",\
 "-0.03010,-0.01720");
        }
        fall_constraint(template_1) {
 values("-0.02150,-0.01290",\
 "-0.03010,-0.01720");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.09030,0.10750",\
 "0.08170,0.09890");
        }
        fall_constraint(template_1) {
 values("0.09030,0.10750",\
 "0.08170,0.09890");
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
 values("0.04300,0.05160",\
 "0.03440,0.04730");
        }
        fall_constraint(template_1) {
 values("0.04300,0.05160",\
 "0.03440,0.04730");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.13330,0.15050",\
 "0.12470,0.14190");
        }
        fall_constraint(template_1) {
 values("0.13330,0.15050",\
 "0.12470,0.14190");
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
 values("1.10940,1.14380",\
 "1.13520,1.16960");
        }
        cell_fall(template_2) {
 values("1.10940,1.14380",\
 "1.13520,1.16960");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("1.15670,1.19110",\
 "1.18250,1.21690");
        }
        cell_fall(template_2) {
 values("1.15670,1.19110",\
 "1.18250,1.21690");
        }
      }
    }
  }
}
