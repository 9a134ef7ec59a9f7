s/(fakeram_256x64 \+ (FIXED|FIRM|PLACED) \( -?[0-9]+ -?[0-9]+ \)) N ;/\1 FN ;/
