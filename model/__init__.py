# Sealane-TMU reference model package
