# Bad input for make release-layouts-damaged: one spare of the partition moved by a site (0.48 um) to the east
s/^spare_band_0_0_buf sg13g2_buf_2 84\.00 86\.94 R0$/spare_band_0_0_buf sg13g2_buf_2 84.48 86.94 R0/
