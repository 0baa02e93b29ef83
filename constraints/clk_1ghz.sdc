# CORE PERIOD
# Read ahead of every mode's constraints of the 1 GHz grade, which shares every other figure with 900 MHz
set core_period 1000
