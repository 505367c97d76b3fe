# Bielefeld-SRU reference model
