kind = "block"
kit = "sky130hd"
cells = 26000
