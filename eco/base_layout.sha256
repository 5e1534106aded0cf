1949bc15d37196d3346380de70f7375647fb9a312cbacd23108b075ce0b53cd5  route_eco.def
