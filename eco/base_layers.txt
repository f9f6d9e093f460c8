# Digests of every layer but the wiring masks, written by eco/base_check.py --write
1/0 d593aa0868a4ad7efd5086dd07847523bbf4498b299d382e41452ae2e7b69894
1/22 8b7462bac090106afae3c186e8326b89e1186aaadf77d81617d93ff23e659f3f
1/23 aae3a0c94ae70d28d4849b54cc21300b99f57fe172e32a76ada93b5275cd3c7e
111/0 3f8d4ec06cad0f75d954b8040467ba1843bd6b78ee10fec6586005b08976a400
14/0 d009583ed7275918e615cfb3992b5db4363c9b35ee5c9073309ee99ef1bf569b
16/0 e314104f9087e3d86db4f3dc7d3cdc8da722df88ec0e0f694aed0713f3ca6427
189/4 6ae5db66d31fd705855ed2dfcb23bee35525f573aebea1fd41c61fceadee3130
235/4 32f3f47357b91b5fff5dbd5c16e5b39d51efbf5aa98efc2a0915ebd99274dda9
25/0 c00717acc7a34488628c372f9cd02762e99cbc6b49f323b110627f0088c7ba6e
28/0 fcdaa35c846ef36a08624d01876078c64b46b5f33c39dd390e80c9becee9c57f
31/0 450350f7231d313fd3aba427958663049c057b90d41fc1fae906db2db7baa056
39/0 f7fcdc072ea7995b6a667580e0b9452a4bcbd9d133dcbcc155c588b2d8aa0636
39/4 f2706afba27ba0c9ee7e3ba070b074bab4a6b752005709629071b964ed2ca336
40/0 0460bdc4df5016343f171dd610530e53262cac92e85655a0451de82666450551
41/0 e90fef66d9de18393faa87953c2e4737fe738574721680cf4d0f0a756534f4b0
44/0 892b479c26f2e41fe0192b9a9ab379b86eec5316b29ba6bd1cc0a50fdda8d533
5/0 219c779c37676ec5cdfbc6d14e18c3f1a5610481cecc645db7fe7701da9e774b
5/22 789da1478ad3242c89310583cfbaac6143adae0b7ec14efeec5132e63a18843d
5/23 aae3a0c94ae70d28d4849b54cc21300b99f57fe172e32a76ada93b5275cd3c7e
6/0 d70ab32ee92050cdfaa5bc186d6891494d9d98ba30c22c5154dbf5dfc1e9fa03
63/0 7ff5c988d56bfa6aeb8de4fa202a594d4d62972861719cd692ec4986ade1898c
9/0 e225d46d4d74a0cf0a32bbd9de09ff9c3633fa2b272f8a747ccaa1cd679b00c9
99/31 98d57962f028ed055eba0af58dc6b46d9de55ee8a55c0ccce7b295e0c579e5df
