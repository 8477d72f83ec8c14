kind = "block"
kit = "sky130hd"
cells = 30000
