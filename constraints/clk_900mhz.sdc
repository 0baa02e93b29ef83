# CORE PERIOD
# Read ahead of every mode's constraints of the 900 MHz grade
set core_period 1111
