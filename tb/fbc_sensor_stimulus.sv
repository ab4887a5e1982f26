package fbc_sensor_stimulus;

  int unsigned temperature_code = 300;
  int unsigned voltage_code     = 700;

endpackage
