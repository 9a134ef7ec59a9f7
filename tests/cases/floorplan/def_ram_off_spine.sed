s/(fakeram_256x64 \+ (FIXED|FIRM|PLACED) \( )-?[0-9]+ /\11080 /
