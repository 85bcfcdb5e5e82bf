# Placeholder until the ECO's routed layout exists: make ECO=3 eco-frozen-list writes the list from it.
[frozen]
except = []
