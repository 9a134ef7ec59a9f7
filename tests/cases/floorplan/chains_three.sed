/^chain 3 /d
