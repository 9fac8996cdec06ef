# Readback ECO routing settings

# Rounds of antenna repair and routing after the first detailed route
set eco_antenna_rounds 3
