# Bad input for the pin tables: one south pin moved into the die, off every
# edge. The pin table script must stop on it.
read_db $::env(ODB)
place_pin -pin_name sample_valid -layer M5 -location {200.0 100.0} -pin_size {0.024 0.384}
write_db $::env(OUT)
