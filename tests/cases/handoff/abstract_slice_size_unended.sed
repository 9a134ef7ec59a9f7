s/^  SIZE (.*) ;$/  SIZE \1/
