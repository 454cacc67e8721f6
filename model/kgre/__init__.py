# Kenema-GRE reference model
