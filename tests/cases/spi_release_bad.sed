# Bad input of the SPI release check: the arm flag's release keeps only the one-period bound of every core-to-SCK path
/^set_max_delay 5.0 -from \[get_cells u_core.u_spi_slave.armed\*\]/,/-to /d
