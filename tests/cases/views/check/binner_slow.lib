library (binner_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0.0);
  type ("s_axis_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("binner") {
    area : 9600.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    bus("s_axis_tdata") {
      bus_type : s_axis_tdata;
      direction : input;
      pin("s_axis_tdata[1]") {
        direction : input;
        capacitance : 0.002;
      }
      pin("s_axis_tdata[0]") {
        direction : input;
        capacitance : 0.002;
      }
    }
    pin("s_axis_tready") {
      direction : output;
      capacitance : 0.001;
    }
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
  }
}
