# Komarom-TCF reference model
