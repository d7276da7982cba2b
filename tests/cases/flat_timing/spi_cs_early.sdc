# Chip constraints with spi_cs_n rising 3 ns before the last spi_sck edge
source sdc/xcor_chip.sdc
set_input_delay -clock spi_sck -min -3.0 [get_ports spi_cs_n]
